source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top_reports.tcl
source $::env(FLOW_SCRIPTS)/clock_ports.tcl
# the sdc places port budgets at the built tree's mean arrival
set ::clock_tree_built 1
load_level $::env(CTS_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports
source $::env(FLOW_SCRIPTS)/top_clocks.tcl
# hold is repaired with the chip's allowed difference between the clk_bx and clk_core ports, and with
# the scan inputs launched by clk_core as the func sdc gives them
apply_clock_port_allowance
apply_func_scan_inputs

# partition antennas
# The partition's LEF gives every input pin the gate area behind it and the diode beside it, so
# check_antennas judges the nets into a partition. A net that a partition drives reaches the top's
# gates over the top's own layers, which the partition's driver joins only from its pin, so a diode
# is placed beside every gate that a partition output drives before the router fixes the layers.
set diode_master [$db findMaster sg13g2_antennanp]
set diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
        set diode [odb::dbInst_create $block $diode_master partition_antenna_[incr diode_count]]
        $diode setLocation {*}[$gate getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
      }
    }
  }
}
# The trunk's nets run up to 700 um on Metal4 and Metal5 to buffer and mux inputs, and with the
# partitions' pins no longer given a diode at the top, the antenna stage put diodes on two of them
# after the eco and the router then left them open under the trunk's rule (DRT-0206, the first run
# of this tree). Every gate on a trunk net gets its diode here, before the nets are routed.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "trunk"} {
    continue
  }
  foreach load [$net getITerms] {
    set gate [$load getInst]
    if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
      set diode [odb::dbInst_create $block $diode_master partition_antenna_[incr diode_count]]
      $diode setLocation {*}[$gate getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
}
# The kit's antenna deck found a frame buffer's clock net at 235 on Metal2, since the balance stage
# drives it from a delay stage away from the pin (top_final_21). Each sram clock pin gets a diode
# beside it.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $partition_master} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lassign [center [$pin getBBox]] x y
  set diode [odb::dbInst_create $block $diode_master sram_clock_antenna_[incr diode_count]]
  $diode setLocation [dbu $x] [dbu $y]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$pin getNet]
}
puts "partition antennas: $diode_count diodes"
global_connect
detailed_placement
check_placement -verbose

# routing resources
# the partitions block every signal layer, so the strip and the channels carry all of the top's wires,
# and the vertical layers run short first (top_grt_01)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the tree's nets lose their double-spacing rule, since the router reruns its overflow loop for
# every clock net that it drops the rule from. The trunk keeps its own rule.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "trunk"} {
    $net setNonDefaultRule NULL
  }
}

# trunk branches on Metal4 and Metal5
# The global router keeps a clock net on the clock layers only where no register clock pin hangs
# on it, and a partition's clock pin is one, so each branch from its split buffer went about 660 um
# on Metal2 at the default width, jogging beside the partitions' edge (0.059 ns between clk_bx's
# pins in top_final_26). Half of Metal4 is held back in one gcell column for the global route, and
# afterwards each branch gets guides up to Metal5, along that column on Metal4 and back down to its
# pin on Metal3 (runs/top_grt_28_branches.rst). A column with the grid's vias in it, one in four,
# left the branches on Metal2.
set branch_column_offset 4
set branch_reserve 0.5
set gcell_size_um 7.2
proc gcell_box {gx0 gy0 gx1 gy1} {
  global gcell_size
  return [odb::new_Rect [expr {min($gx0, $gx1) * $gcell_size}] [expr {min($gy0, $gy1) * $gcell_size}] \
    [expr {(max($gx0, $gx1) + 1) * $gcell_size}] [expr {(max($gy0, $gy1) + 1) * $gcell_size}]]
}
proc gcell_of {box} {
  global gcell_size
  return [list [expr {(([$box xMin] + [$box xMax]) / 2) / $gcell_size}] \
    [expr {(([$box yMin] + [$box yMax]) / 2) / $gcell_size}]]
}
proc add_guide {net layer via gx0 gy0 gx1 gy1 {term 0}} {
  set tech [ord::get_db_tech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
    [gcell_box $gx0 $gy0 $gx1 $gy1] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}
set branches {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "trunk"} {
    continue
  }
  set pin "NULL"
  set driver "NULL"
  set others {}
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] getName] eq $partition_master} {
      set pin $term
    } elseif {[$term isOutputSignal]} {
      set driver $term
    } else {
      lappend others $term
    }
  }
  if {$pin ne "NULL"} {
    if {$driver eq "NULL"} {
      error "trunk branch [$net getName] has no driver"
    }
    lappend branches [list $net $driver $pin $others]
  }
}
# every clock pin of every partition hangs on a branch of its own
set branch_nets [lmap branch $branches {[lindex $branch 0] getName}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach name {clk_core clk_bx clk_scan} {
    set net [[$inst findITerm $name] getNet]
    if {$net eq "NULL" || [$net getName] ni $branch_nets} {
      error "[$inst getName]/$name is not on a trunk branch"
    }
  }
}
set gcell_size [expr {round($gcell_size_um * $dbu)}]
set column 0
set branch_low ""
set branch_high ""
foreach branch $branches {
  lassign [gcell_of [[lindex $branch 1] getBBox]] gx gy
  set column [expr {max($column, $gx + $branch_column_offset)}]
  foreach box [list [[lindex $branch 1] getBBox] [[lindex $branch 2] getBBox]] {
    set low [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    set branch_low [expr {$branch_low eq "" ? $low : min($branch_low, $low)}]
    set branch_high [expr {$branch_high eq "" ? $high : max($branch_high, $high)}]
  }
}
set_global_routing_region_adjustment [list [expr {$column * $gcell_size_um + 0.5}] $branch_low \
  [expr {($column + 1) * $gcell_size_um - 0.5}] $branch_high] -layer Metal4 -adjustment $branch_reserve

pin_access
global_route -congestion_iterations 2 -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_corner_slack $reports/grt_wns_before.rpt


# electrical and timing repair on global-route parasitics
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
# Hold falls by about 0.03 ns from these estimates to the routed extraction at the frame buffers' data
# pins, whose setup is too short for a delay cell (+0.031 ns here, -0.0004 ns routed at A_DIN[3] in
# top_route_29), and the eco cannot repair it without routing again in a session of its own.
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
# Hold at the partitions' inputs fell by up to 0.46 ns from the tree's estimate to the routed
# extraction (fe3_word to u_pair3, top_final_10), as the trunks to the partitions' clock pins grew,
# so every macro input keeps macro_hold_margin of hold slack here.
set delay_cells [repair_macro_input_hold $macro_hold_margin $macro_hold_cell macro_hold]
puts "grt: $delay_cells delay cells at macro inputs"

# A partition's input on its north or south edge has no row beside it (u_pair3's scan_in pins face
# the die edge), so the cell that drives it sits at a corner of the partition, up to 406 um away.
# The partition's views are timed from a sharp edge at every input, and in top_final_28 the delay cell
# at scan_in[7] drove that wire with a 0.70 ns edge, which slowed the partition's first cells by
# about 0.3 ns more than the view gives: flat setup -0.028 ns where the top saw +0.368 ns. Each such
# input whose net's driver lies over 50 um away is driven by a strong buffer of its own beside that
# driver. Inputs on the east and west edges have their drivers beside them, and a partition's output
# across a channel drives the next one's scan_in straight.
set edge_drive_cell sg13g2_buf_8
set edge_drives 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set outline [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set shape [$pin getBBox]
    if {[$shape yMax] < [$outline yMax] && [$shape yMin] > [$outline yMin]} {
      continue
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq {} || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set box [$driver getBBox]
    if {abs([$box xMin] - [$shape xMin]) + abs([$box yMin] - [$shape yMin]) < 50 * $dbu} {
      continue
    }
    insert_buffer -buffer_cell $edge_drive_cell \
      -load_pins [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name macro_edge_drive_$edge_drives -net_name macro_edge_drive_${edge_drives}_net
    incr edge_drives
  }
}
puts "grt: $edge_drives buffers drive partition inputs on a north or south edge"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt -allow_congestion

# antennas that the routed layers show
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20 -allow_congestion
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt

# branch guides
# the global router's cells, read from the guides that it wrote
set routed_gcell 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set routed_gcell [expr {max($routed_gcell, min([$box dx], [$box dy]))}]
  }
  if {$routed_gcell} {
    break
  }
}
if {$routed_gcell != $gcell_size} {
  error "the global router's cells are [expr {$routed_gcell / double($dbu)}] um, not the $gcell_size_um um that the branch column assumed"
}
set channel [open $reports/grt_branches.rpt w]
puts $channel "trunk branches drawn on Metal4 in gcell column $column (gcells of [expr {$gcell_size / double($dbu)}] um)"
foreach branch $branches {
  lassign $branch net driver pin others
  lassign [gcell_of [$driver getBBox]] bx by
  lassign [gcell_of [$pin getBBox]] px py
  # the far bands' clock muxes and the diodes beside them hang on the branches of u_pair0 and
  # u_pair3 near the partition's pin, and join the branch's Metal3 at the pin's row
  set east $bx
  set loads {}
  foreach term $others {
    lassign [gcell_of [$term getBBox]] lx ly
    if {abs($ly - $py) > 1 || abs($lx - $px) > 6} {
      error "[[$term getInst] getName]/[[$term getMTerm] getName] on trunk branch [$net getName] lies away from the partition's pin"
    }
    set east [expr {max($east, $lx)}]
    lappend loads [list $lx $ly [[$term getInst] getName]]
  }
  $net clearGuides
  add_guide $net Metal1 Metal2 $bx $by $bx $by 1
  add_guide $net Metal2 Metal3 $bx $by $bx $by
  add_guide $net Metal3 Metal4 $bx $by $bx $by
  add_guide $net Metal4 Metal5 $bx $by $bx $by
  add_guide $net Metal5 Metal5 $bx $by $column $by
  add_guide $net Metal4 Metal5 $column $by $column $by
  add_guide $net Metal4 Metal4 $column $by $column $py
  add_guide $net Metal4 Metal5 $column $py $column $py
  add_guide $net Metal5 Metal5 $bx $py $column $py
  add_guide $net Metal4 Metal5 $bx $py $bx $py
  add_guide $net Metal3 Metal4 $bx $py $bx $py
  add_guide $net Metal3 Metal3 $px $py $east $py
  add_guide $net Metal3 Metal3 $px $py $px $py 1
  foreach load $loads {
    lassign $load lx ly
    add_guide $net Metal1 Metal2 $lx $ly $lx $ly 1
    add_guide $net Metal2 Metal3 $lx $ly $lx $ly
    if {$ly != $py} {
      add_guide $net Metal2 Metal2 $lx $ly $lx $py
      add_guide $net Metal2 Metal3 $lx $py $lx $py
    }
    add_guide $net Metal3 Metal2 $lx $py $lx $py
  }
  puts $channel "[$net getName]: [[$driver getInst] getName] at gcell $bx $by to [[$pin getInst] getName]/[[$pin getMTerm] getName] at gcell $px $py[join [lmap load $loads {format {, %s at gcell %d %d} [lindex $load 2] [lindex $load 0] [lindex $load 1]}] {}]"
}
close $channel

write_stage 5_1_grt

# reports
estimate_parasitics -global_routing
report_corner_slack $reports/grt_wns.rpt
report_hold_buffers $reports/grt_hold_buffers.rpt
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
report_clock_windows $reports/grt_windows.rpt
report_clock_tail $reports/grt_clock_tail.rpt slow
