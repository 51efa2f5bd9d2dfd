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
