# three delay cells in the clock pin of one capture register put it far behind every other sink
source [file join [file dirname [info script]] clock_delays.tcl]
foreach pin [sta::all_registers -clock_pins] {
  if {[string match u_pair_capture.capture_word* [get_full_name [$pin instance]]]} {
    set flop [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$flop findITerm [get_property $pin lib_pin_name]]
    break
  }
}
insert_clock_delays $block $clock_pin $flop 3 clock_delay
