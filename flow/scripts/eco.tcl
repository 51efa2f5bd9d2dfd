source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/clock_ports.tcl
set ::clock_tree_built 1
load_level $::env(ROUTED_DB)
apply_clock_port_allowance
apply_func_scan_inputs
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

# Extraction joins each net's wires into one path, and the router then reads the last jog into an
# off-grid pin (sram pins, ports on the die edge) as a diagonal and stops with DRT-1010, on 700 nets
# of pair_final_07. The router's own wires are therefore copied aside first, and put back on every
# net that the eco leaves alone.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    [odb::dbWire_create $net 1] append [$net getWire]
  }
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Timing on extracted wires, as sign-off reads it. The nets that the repair makes or changes are
# timed on global-route estimates. With no estimate, a fanout buffer was sized for no wire and
# then drove 0.29 pF at 1.85 ns of slew once routed, and placement estimates gave its net 0.18 pF
# where the route had 0.46 pF.
estimate_parasitics -global_routing
extract_routed $::env(STAGE_DIR)/5_2_route.spef
report_worst_slack -max -digits 3 > $reports/eco_wns_before.rpt
report_tns -max -digits 3 >> $reports/eco_wns_before.rpt
report_worst_slack -min -digits 3 >> $reports/eco_wns_before.rpt
report_tns -min -digits 3 >> $reports/eco_wns_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/eco_setup_before.rpt
set routed_setup [worst_slack -max]
set routed_hold [worst_slack -min]

# The flops whose hold is checked between clk_bx and clk_core, either way, at the coincident edge are
# timed with the chip's allowed port difference (apply_clock_port_allowance). Each one under the margin
# below gets a delay cell ahead of it. A partition's crossings keep this much more hold slack, for
# the difference between the two clocks' arrivals at its pins, which the top's trunk sets and the
# partition's own timing does not see: top_final_28's trunk took 0.086 ns from the hold of u_pair1's
# crossing_tag[2]. The top's own crossing flops share one tap and keep the sign-off margin.
set crossing_hold_margin [dict get {cse_pair 0.15 cse_top 0.0} $::env(LEVEL)]
proc crossing_hold_pins {margin} {
  set pins {}
  foreach {from to} {clk_bx clk_core clk_core clk_bx} {
    foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      lappend pins [get_property $path endpoint]
    }
  }
  return [lsort -unique $pins]
}
# the worst hold slack over the pins, in ns; none gives a large figure
proc worst_hold_of {pins} {
  set worst 1e3
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# the hold misses at endpoints other than the given pins
proc hold_misses_besides {pins} {
  set names [lmap pin $pins {get_full_name $pin}]
  set misses 0
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    if {[lsearch -exact $names [get_full_name [get_property $path endpoint]]] < 0} {
      incr misses
    }
  }
  return $misses
}
set crossing_pins [crossing_hold_pins $crossing_hold_margin]
set routed_crossing_hold [worst_hold_of $crossing_pins]
# a crossing's hold is mended by a delay cell ahead of its flop alone, so only other misses need a full repair
set full_repair [expr {$routed_setup < 0 || [hold_misses_besides $crossing_pins] > 0}]
if {!$full_repair && ![llength $crossing_pins]} {
  set channel [open $reports/eco_kept.rpt w]
  puts $channel [format "routed setup %.3f hold %.3f: nothing to repair, routed database kept" \
    $routed_setup $routed_hold]
  close $channel
  file copy -force $::env(ROUTED_DB) $::env(STAGE_DIR)/5_3_eco.odb
  exit
}

# a net's pins, and the cells that carry them with their place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# only new and resized cells may move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# one delay cell ahead of an input pin, at a place given in um, the smallest of the delay cells that
# reaches the hold margin while the pin keeps 1 ns of setup slack
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set first_delay [[ord::get_db] findMaster [lindex $delay_cells 0]]
proc delay_ahead {sta_pin x y name margin} {
  global delay_cells
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $sta_pin -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set delay [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sta_pin] \
    -filter "direction == output"]]
  foreach cell [lrange $delay_cells 1 end] {
    if {[get_property $sta_pin slack_min] >= $margin || [get_property $sta_pin slack_max] < 1.0} {
      break
    }
    replace_cell $delay [lindex [get_lib_cells */$cell] 0]
  }
  return [get_property $delay ref_name]
}

# The full repair runs only where routed setup or hold misses; a database that meets both gets the
# crossing margin alone.
if {$full_repair} {
  # Setup is repaired with a margin, since the nets that the repair changes are timed on estimates
  # until they are routed (0.06 ns optimistic on the worst path of pair_eco_06).
  repair_design
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 20

  # Hold at an sram input is mended by one delay cell beside the macro pin, the smallest that reaches
  # the macro margin. The shared path upstream keeps its timing, and the data and address pins have
  # over 6 ns of setup slack. With 0.05 ns, a data pin whose flop had its output net split by the
  # repair met hold here and missed by 0.011 ns once routed.
  # A level may keep a smaller margin here than at global route, where the estimate stands in for
  # the route (eco_macro_hold_margin).
  set eco_margin [expr {[info exists eco_macro_hold_margin] ? $eco_macro_hold_margin : $macro_hold_margin}]
  set macro_delays 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set sta_pin [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
      set hold [get_property $sta_pin slack_min]
      if {![string is double -strict $hold] || $hold >= $eco_margin} {
        continue
      }
      set shape [$pin getBBox]
      set y [expr {([$shape yMin] + [$shape yMax] - [$first_delay getHeight]) / 2}]
      if {([$shape xMin] + [$shape xMax]) / 2 < ([$outline xMin] + [$outline xMax]) / 2} {
        set x [expr {[$outline xMin] - round($macro_halo * $dbu) - [$first_delay getWidth]}]
      } else {
        set x [expr {[$outline xMax] + round($macro_halo * $dbu)}]
      }
      set master [delay_ahead $sta_pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        eco_macro_hold_$macro_delays $eco_margin]
      puts [format "eco: %s hold %.3f, %s" [get_full_name $sta_pin] $hold $master]
      incr macro_delays
    }
  }
  puts "eco: $macro_delays delay cells at macro inputs"
}

# a delay cell west of each crossing flop whose hold is under the margin, the flop's row kept
# The resizer legalizes each new cell on the detailed placement's grid, which a session that made no
# repair has not built yet (a crash in pointOffMacro), so a placement with every old cell locked
# builds it first and moves nothing.
set crossing_delays 0
if {[llength $crossing_pins] && !$full_repair} {
  detailed_placement
}
foreach sta_pin $crossing_pins {
  set hold [get_property $sta_pin slack_min]
  if {![string is double -strict $hold] || $hold >= $crossing_hold_margin} {
    continue
  }
  set flop [sta::sta_to_db_inst [get_cells -of_objects $sta_pin]]
  set location [$flop getLocation]
  set x [expr {max([lindex $location 0] - [$first_delay getWidth], 0)}]
  set master [delay_ahead $sta_pin [expr {$x / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
    eco_crossing_hold_$crossing_delays $crossing_hold_margin]
  puts [format "eco: %s hold %.3f, %s, now %.3f" [get_full_name $sta_pin] $hold $master [get_property $sta_pin slack_min]]
  incr crossing_delays
}
puts "eco: $crossing_delays delay cells at crossing flops"

if {$full_repair} {
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
}
report_worst_slack -max -digits 3 > $reports/eco_wns_repaired.rpt
report_worst_slack -min -digits 3 >> $reports/eco_wns_repaired.rpt

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: $changed new or resized cells"

# Only the nets whose pins changed, or whose cells were resized or moved, lose their wires. Every
# other net gets the router's wires back.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set kept [$net getGlobalWire]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    if {$kept ne "NULL"} {
      [odb::dbWire_create $net] append $kept
      odb::dbWire_destroy $kept
      $net setWireOrdered 0
    }
    continue
  }
  if {$kept ne "NULL"} {
    odb::dbWire_destroy $kept
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    continue
  }
  incr touched
}
puts "eco: $touched nets routed again"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -allow_congestion
set start [clock seconds]
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
puts "eco: detailed route [expr {[clock seconds] - $start}] s"
check_antennas -report_file $reports/eco_antennas.rpt
set violations [detailed_route_num_drvs]
set channel [open $reports/eco_drc_count.rpt w]
puts $channel "router violations $violations"
puts $channel "nets routed again $touched of [llength [dict keys $pins_before]]"
close $channel
# written ahead of the extraction, which would order its wires again
write_stage 5_3_eco

# The new route can lose more than the repair gained (0.146 ns in pair_eco_04), so the eco's
# database is kept only where, extracted again, it misses setup by less than the routed one did,
# or mends its hold while setup misses by no more than 0.02 ns more than before, with no router
# marker. Setup that stays met counts as no miss: a mended hold was thrown away for a setup slack
# that went from 0.386 to 0.365 ns (top_route_14).
extract_routed $::env(STAGE_DIR)/5_3_eco.spef
set eco_setup [worst_slack -max]
set eco_hold [worst_slack -min]
# a crossing repair is kept where it raises the crossings' hold and loses no setup or hold that was met
set eco_crossing_hold [worst_hold_of $crossing_pins]
set gained [expr {$violations == 0 && (min($eco_setup, 0) > min($routed_setup, 0)
  || ($routed_hold < 0 && $eco_hold > $routed_hold && min($eco_setup, 0) >= min($routed_setup, 0) - 0.02)
  || ([llength $crossing_pins] && $eco_crossing_hold > $routed_crossing_hold
      && min($eco_setup, 0) >= min($routed_setup, 0) && min($eco_hold, 0) >= min($routed_hold, 0)))}]
set channel [open $reports/eco_kept.rpt w]
puts $channel [format "routed setup %.3f hold %.3f, eco setup %.3f hold %.3f, markers %d: %s kept" \
  $routed_setup $routed_hold $eco_setup $eco_hold $violations [expr {$gained ? "eco" : "routed database"}]]
if {[llength $crossing_pins]} {
  puts $channel [format "crossing flops under %.2f ns of hold: %d, worst hold routed %.3f, eco %.3f" \
    $crossing_hold_margin [llength $crossing_pins] $routed_crossing_hold $eco_crossing_hold]
}
close $channel
if {!$gained} {
  file copy -force $::env(ROUTED_DB) $::env(STAGE_DIR)/5_3_eco.odb
}
