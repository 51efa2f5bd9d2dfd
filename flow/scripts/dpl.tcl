source $::env(FLOW_SCRIPTS)/load.tcl
load_level $::env(STAGE_DIR)/3_2_stitch.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_passes 20
puts "dpl: [remove_stacked_buffers] stacked buffers taken out"
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_buffering

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 3_3_dpl
write_def $::env(STAGE_DIR)/3_3_dpl.def
