source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
load_level $::env(ROUTED_DB)

set reports $::env(REPORTS)
file mkdir $reports

# plain fill only, since decap cells break Metal1 spacing in the kit's deck
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
# global_connect passes over cells set dont_touch, such as the macro output buffers, and nothing
# is resized from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect

# verilog gives cells and nets one namespace, so a net named like a cell is renamed
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# the database and def go out before extraction, which drops the router's patches
write_stage 6_final
write_def $::env(STAGE_DIR)/6_final.def
write_verilog $::env(STAGE_DIR)/6_final.v
write_sdc $::env(STAGE_DIR)/6_final.sdc

# extracted timing per corner
extract_routed $::env(STAGE_DIR)/6_final.spef
report_worst_slack -max -digits 3 > $reports/final_wns.rpt
report_tns -max -digits 3 >> $reports/final_wns.rpt
report_worst_slack -min -digits 3 >> $reports/final_wns.rpt
report_tns -min -digits 3 >> $reports/final_wns.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -format end \
    > $reports/final_${corner}_ends.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -format end \
    >> $reports/final_${corner}_ends.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $reports/final_hold.rpt
report_design_area
