proc report_corner_slack {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $channel [format "%s %s worst slack %.3f tns %.3f" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $channel
}

# hold repair names its cells hold<n>
proc report_hold_buffers {file} {
  set hold {0 0.0}
  set cells {0 0.0}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lset cells 0 [expr {[lindex $cells 0] + 1}]
    lset cells 1 [expr {[lindex $cells 1] + $area}]
    if {[regexp {^(hold|sram_hold_|macro_hold_|eco_macro_hold_)[0-9]+$} [$inst getName]]} {
      lset hold 0 [expr {[lindex $hold 0] + 1}]
      lset hold 1 [expr {[lindex $hold 1] + $area}]
    }
  }
  set channel [open $file w]
  puts $channel [format "hold buffers %d, area %.1f um2, standard cells %.1f um2 (%.2f%%)" {*}$hold \
    [lindex $cells 1] [expr {100.0 * [lindex $hold 1] / [lindex $cells 1]}]]
  close $channel
}
