source scripts/measure/flat.tcl
set out [open $::env(MEASURE_OUT) w]
puts $out "level flat"
puts $out "mode $::env(MEASURE_MODE)"
puts $out "parasitics $parasitics"
puts $out "partitions [llength $partitions]"
puts $out "exceptions $flat_exceptions"
puts $out "exception_lines $exception_lines"

# annotation of the first corner, so that a partition left without parasitics is seen
puts $out "instances [llength [get_cells -hierarchical *]]"
set stem [file rootname $::env(MEASURE_OUT)]
report_parasitic_annotation > $stem.annotation

foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $out [format "slack %s %s %.4f" $side $corner [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
  }
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 > $stem.$corner.setup
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 > $stem.$corner.hold
}
close $out
