source $::env(FLOW_SCRIPTS)/load.tcl

set level $::env(LEVEL)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
file mkdir $handoff $work

# The sign-off extracts every level with 12% more capacitance at the slow corner and 12% less at the
# fast one. A level whose settings carry no scale gets it here, so that its spef is the sign-off's.
if {![info exists corner_capacitance_scale]} {
  set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
}

# write_timing_model counts an input's driving cell into every arc, the clock ports' too,
# so the view is written from a copy of the flow sdc without it
set source [open $::env(SDC)]
set sdc [open $work/${level}_views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::env(SDC) $work/${level}_views.sdc

# one corner a session, or the fast view takes the slow clock-to-output
set ::clock_tree_built 1
load_level $::env(FINAL_DB) [list $corner]

# extract_routed writes the nominal spef and, for a scaled corner, a copy beside it
file mkdir $work/$corner
extract_routed $work/$corner/$level.spef
set spef $work/$corner/${level}_$corner.spef
if {![file exists $spef]} {
  set spef $work/$corner/$level.spef
}
file copy -force $spef $handoff/${level}_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib
