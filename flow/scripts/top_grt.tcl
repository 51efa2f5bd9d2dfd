source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top_reports.tcl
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

pin_access
global_route -congestion_iterations 2 -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_corner_slack $reports/grt_wns_before.rpt


# electrical and timing repair on global-route parasitics
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
# Hold at the partitions' inputs fell by up to 0.46 ns from the tree's estimate to the routed
# extraction (fe3_word to u_pair3, top_final_10), as the trunks to the partitions' clock pins grew,
# so every macro input keeps macro_hold_margin of hold slack here.
set delay_cells [repair_macro_input_hold $macro_hold_margin $macro_hold_cell macro_hold]
puts "grt: $delay_cells delay cells at macro inputs"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt -allow_congestion

# antennas that the routed layers show
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20 -allow_congestion
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt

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
