source $::env(FLOW_SCRIPTS)/load.tcl

set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF)

# The mode's constraints are read only once every corner's spef is, as the sign-off reads them, so
# that the port budgets count from the register nearest the extracted tree's mean arrival.
set ::env(SDC) /dev/null
set corners {slow typ fast}
load_level $::env(FINAL_DB) $corners
foreach corner $corners {
  read_spef -corner $corner $handoff/${level}_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp $handoff/${level}_$mode.sdc
