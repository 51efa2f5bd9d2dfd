source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
load_level $::env(ROUTED_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# timing on extracted wires, as sign-off reads it
extract_routed $::env(STAGE_DIR)/5_2_route.spef
report_worst_slack -max -digits 3 > $reports/eco_wns_before.rpt
report_tns -max -digits 3 >> $reports/eco_wns_before.rpt
report_worst_slack -min -digits 3 >> $reports/eco_wns_before.rpt
report_tns -min -digits 3 >> $reports/eco_wns_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/eco_setup_before.rpt
set routed_setup [worst_slack -max]
set routed_hold [worst_slack -min]
if {$routed_setup >= 0 && $routed_hold >= 0} {
  set channel [open $reports/eco_kept.rpt w]
  puts $channel [format "routed setup %.3f hold %.3f: nothing to repair, routed database kept" \
    $routed_setup $routed_hold]
  close $channel
  file copy -force $::env(ROUTED_DB) $::env(STAGE_DIR)/5_3_eco.odb
  exit
}

# only new and resized cells may move
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Sign-off reads the slow corner with its wires' maximum resistance and capacitance, about 11% over
# this extraction, so setup is repaired with a margin.
repair_design
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
report_worst_slack -max -digits 3 > $reports/eco_wns_repaired.rpt
report_worst_slack -min -digits 3 >> $reports/eco_wns_repaired.rpt

foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] new or resized cells"

# Every signal net is routed again, from a new global route. With the wires of the changed nets
# destroyed alone, the router laid all nets again over the kept wires (333,514 markers, read back
# from the database its own wires to the off-grid sram pins are taken as diagonal, DRT-1010). The
# incremental global route moved every net that it found in a congested gcell, and the detailed
# route from those guides lost 1.3 ns of setup (pair_eco_02).
global_route -end_incremental -allow_congestion
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets routed again"
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 3 -congestion_report_file $reports/eco_congestion.rpt -allow_congestion
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
set violations [detailed_route_num_drvs]
set channel [open $reports/eco_drc_count.rpt w]
puts $channel "router violations $violations"
close $channel

# The new route can lose more than the repair gained (0.146 ns in pair_eco_04), so the eco's
# database is kept only where, extracted again, it misses by less than the routed one did, or
# mends its hold, with no router marker.
extract_routed $::env(STAGE_DIR)/5_3_eco.spef
set eco_setup [worst_slack -max]
set eco_hold [worst_slack -min]
set gained [expr {$violations == 0 && (min($eco_setup, 0) > min($routed_setup, 0)
  || ($routed_hold < 0 && $eco_hold > $routed_hold && $eco_setup >= $routed_setup - 0.02))}]
set channel [open $reports/eco_kept.rpt w]
puts $channel [format "routed setup %.3f hold %.3f, eco setup %.3f hold %.3f, markers %d: %s kept" \
  $routed_setup $routed_hold $eco_setup $eco_hold $violations [expr {$gained ? "eco" : "routed database"}]]
close $channel
if {$gained} {
  write_stage 5_3_eco
} else {
  file copy -force $::env(ROUTED_DB) $::env(STAGE_DIR)/5_3_eco.odb
}
