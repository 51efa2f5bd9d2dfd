# estimate wires per corner
# A level without these settings, and any layer or cut left out of them, keeps the platform's values.
proc set_estimate_rc {} {
  foreach name {layer_rc via_resistance wire_rc} {
    set $name {}
    if {[info exists ::$name]} {
      set $name [set ::$name]
    }
  }
  foreach corner [get_scenes] {
    set scale [capacitance_scale $corner]
    foreach {layer resistance capacitance} $layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $via_resistance {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    foreach {kind resistance capacitance} $wire_rc {
      set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

proc capacitance_scale {corner} {
  global corner_capacitance_scale
  if {[info exists corner_capacitance_scale] && [dict exists $corner_capacitance_scale $corner]} {
    return [dict get $corner_capacitance_scale $corner]
  }
  return 1.0
}

# routed wires per corner
# The kit's rules are nominal. A corner with a capacitance scale other than 1 reads a copy of the
# nominal spef, written as ROOT_CORNER.spef, whose capacitance unit carries the scale, so ground and
# coupling capacitance scale alike and resistance stays as extracted. Every corner reads its spef
# back, since after extract_parasitics alone timing with several corners saw no wire capacitance on
# many nets.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef

  set source [open $spef]
  set nominal [read $source]
  close $source
  foreach corner [get_scenes] {
    set scale [capacitance_scale $corner]
    if {$scale == 1.0} {
      read_spef -corner $corner $spef
      continue
    }
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
      error "no *C_UNIT 1 PF line in $spef"
    }
    set corner_spef [file rootname $spef]_$corner.spef
    set sink [open $corner_spef w]
    puts -nonewline $sink $scaled
    close $sink
    read_spef -corner $corner $corner_spef
  }
}
