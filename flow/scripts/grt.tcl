source $::env(FLOW_SCRIPTS)/load.tcl
# the sdc places port budgets at the built tree's mean arrival
set ::clock_tree_built 1
load_level $::env(CTS_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# input diodes
# The top's own diode for a partition input stands up to 200 um from the pin, joined through
# higher metal, so the gates behind the pin carried the top's wire alone (two scan_in nets at
# ratios up to 380 against 200, top_final_19). Each input with a gate behind it therefore gets a
# diode of its own on the free site nearest the pin, fixed there, and the cells around it are
# legalized again. Inputs that drive nothing get none. The diodes come after the clock tree,
# because the tree builder's latency balance crashed (signal 11) on the diodes of the clock inputs.
set diode_master [[ord::get_db] findMaster $input_diode]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set reach [expr {round(40 * $dbu)}]
set taken {}
set count 0
foreach name [port_names *] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || ![llength [$net getITerms]]} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $pin_y + $reach || [$box yMax] < $pin_y - $reach
        || [$box xMin] > $pin_x + $reach || [$box xMax] < $pin_x - $reach} {
      continue
    }
    set site [$row getSpacing]
    set low [expr {max([$box xMin], $pin_x - $reach)}]
    set high [expr {min([$box xMax] - $diode_width, $pin_x + $reach)}]
    set x [expr {[$box xMin] + (($low - [$box xMin] + $site - 1) / $site) * $site}]
    for {} {$x <= $high} {incr x $site} {
      set distance [expr {abs($x + $diode_width / 2 - $pin_x) + abs([$box yMin] + $diode_height / 2 - $pin_y)}]
      if {[llength $best] && $distance >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach other $taken {
        lassign $other other_x other_y
        if {$other_y == [$box yMin] && abs($other_x - $x) < $diode_width} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $x [$box yMin] [$row getOrient]]
      }
    }
  }
  if {![llength $best]} {
    error "grt: no free site within 40 um of input $name"
  }
  lassign $best distance x y orient
  set diode [odb::dbInst_create $block $diode_master input_diode_$count]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect $net
  lappend taken [list $x $y]
  incr count
}
puts "grt: $count input diodes"
detailed_placement

# the tree's nets lose their double-spacing rule. With it, the router reruns its overflow loop for
# every clock net that it drops the rule from, which took over 20 minutes here.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

pin_access
global_route -congestion_iterations 3 -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/grt_wns_before.rpt
report_worst_slack -min -digits 3 >> $reports/grt_wns_before.rpt

# electrical and timing repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt -allow_congestion

estimate_parasitics -global_routing
# With the wires fitted per layer and the corners' capacitance scales, this estimate read the worst
# path of pair_final_07 0.33 ns worse than sign-off (pair_extraction_01), so setup is repaired to a
# small margin only.
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -max_passes 10

# The repair stacks buffers one after another at the same spot, up to six in a row on the worst
# path of pair_route_04, and the repair goes on by sizing alone after they are taken out.
global_route -start_incremental
set stacked [remove_stacked_buffers]
puts "grt: $stacked stacked buffers taken out"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_stacked.rpt -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -max_passes 10 -skip_buffering
# the nets that timing repair left long get repeaters by length, ahead of hold repair
repair_design -max_wire_length $max_wire_length
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10

# Hold at the segment sram's data pins fell by 0.085 ns from this estimate to the routed
# extraction (pair_route_07), more than anywhere else, so every macro input keeps
# macro_hold_margin of hold slack here.
set delay_cells [repair_macro_input_hold $macro_hold_margin $macro_hold_cell sram_hold]
puts "grt: $delay_cells delay cells at macro inputs"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt -allow_congestion

# Antennas are repaired after detailed routing. Here the reroute around new diodes stops with
# GRT-0232 on the few gcells that still overflow over the srams.
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt

write_stage 5_1_grt

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/grt_wns.rpt
report_tns -max -digits 3 >> $reports/grt_wns.rpt
report_worst_slack -min -digits 3 >> $reports/grt_wns.rpt
report_tns -min -digits 3 >> $reports/grt_wns.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -format end \
    > $reports/grt_${corner}_ends.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -format end \
    >> $reports/grt_${corner}_ends.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $reports/grt_hold.rpt
report_design_area > $reports/grt_area.rpt
