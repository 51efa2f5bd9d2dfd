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

# The chip may bring clk_bx and clk_core to the ports up to the allowed difference apart, and the top's
# sdc gives every check between the two clocks that difference as inter-clock uncertainty. The worst
# path of each check, each way, is written with the uncertainty that it was timed with, so that a run
# which leaves the difference out is seen.
if {$::env(MEASURE_MODE) eq "func"} {
  foreach corner $corners {
    foreach {side check} {min hold max setup} {
      foreach {from to} {clk_bx clk_core clk_core clk_bx} {
        set path_file $stem.$corner.crossing_${check}_${from}_$to
        report_checks -path_delay $side -scenes $corner -from [get_clocks $from] -to [get_clocks $to] \
          -digits 4 > $path_file
        set channel [open $path_file]
        set text [read $channel]
        close $channel
        if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(inter-clock|clock) uncertainty$} $text -> uncertainty kind]
            && [regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $text -> slack]} {
          puts $out [format "crossing %s %s %s %s %.4f %.4f %s" $check $from $to $corner $slack \
            [expr {abs($uncertainty)}] $kind]
        }
      }
    }
  }
}
close $out
