source scripts/measure/load.tcl
set mode $::env(MEASURE_MODE)
set out [open $::env(MEASURE_OUT) w]
puts $out "level $level"
puts $out "mode $mode"
puts $out "database $::env(MEASURE_DB)"
puts $out "parasitics $parasitics [expr {$parasitics eq "extracted" ? $::env(MEASURE_SPEF) : "-"}]"

# Cells by the names that the flow gives them. Hold repair (repair_timing -hold) names its buffers
# hold<n>, and the delay cells put beside macro inputs at global route and in the eco are
# sram_hold_<n> (the partition's srams), macro_hold_<n> (the top's partitions and srams),
# eco_macro_hold_<n>, and eco_crossing_hold_<n> ahead of the partition's crossing flops.
# buffer_ports names the port buffers input<n> and output<n>, the chain stitching names its own port
# buffers after the port, the top's global route names the drivers of the partition's north-edge
# inputs macro_edge_drive_<n>, and repair_design and setup repair use the other prefixes below.
set name_groups {
  hold {^(hold|sram_hold_|macro_hold_|eco_macro_hold_|eco_crossing_hold_)[0-9]+$}
  port {^(input|output)[0-9]+$|^[a-z_0-9]+_buffer$}
  repair {^(fanout|rebuffer|wire|split|load_slew|max_cap|max_length|max_fanout|macro_edge_drive_)[0-9]+$}
  clock {^(clkbuf_|clkload[0-9]|delaybuf_|trunk_|clock_split_|bx_root_delay|clk_[a-z]+_root_delay_)}
}

proc is_buffer {master} {
  regexp {^sg13g2_(buf|dlygate)} [$master getName]
}

proc master_area {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

set standard_count 0
set standard_area 0.0
set partitions 0
set hold_of {}
set hold_buffers {}
set group_count {}
set group_area {}
set group_masters {}
set delay_elsewhere 0
set hold_not_buffer 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![string match RM_IHPSG13_* [$master getName]]} {
      incr partitions
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {_(fill|decap)_} [$master getName]]} {
    continue
  }
  set area [master_area $master]
  incr standard_count
  set standard_area [expr {$standard_area + $area}]

  set name [$inst getName]
  set group design
  foreach {candidate pattern} $name_groups {
    if {[regexp $pattern $name]} {
      set group $candidate
      break
    }
  }
  if {$group eq "design" && ![is_buffer $master]} {
    continue
  }
  if {$group eq "design"} {
    set group unnamed
  }
  dict incr group_count $group
  dict lappend group_area $group $area
  dict lappend group_masters $group [$master getName]
  if {[string match sg13g2_dlygate* [$master getName]] && $group ne "hold"} {
    incr delay_elsewhere
  }
  if {$group eq "hold"} {
    if {![is_buffer $master]} {
      incr hold_not_buffer
    }
    dict lappend hold_of [$master getName] $area
    lappend hold_buffers $inst
  }
}
puts $out [format "cells %d %.3f" $standard_count $standard_area]
puts $out "partitions $partitions"
dict for {name areas} $hold_of {
  puts $out [format "hold %s %d %.3f" $name [llength $areas] [tcl::mathop::+ {*}$areas]]
}
foreach group {hold port repair clock unnamed} {
  if {[dict exists $group_count $group]} {
    puts $out [format "names %s %d %.3f %s" $group [dict get $group_count $group] \
      [tcl::mathop::+ {*}[dict get $group_area $group]] [join [lsort -unique [dict get $group_masters $group]] ,]]
  }
}
puts $out "rule delay_cells_not_hold $delay_elsewhere"
puts $out "rule hold_not_buffer $hold_not_buffer"

# worst hold slack and the five worst endpoints at each corner
proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

foreach corner $corners {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] min]
  puts $out [format "slack %s %.4f" $corner [expr {$slack * 1e9}]]
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] [clock_name [get_property $path startpoint_clock]] \
      [clock_name [get_property $path endpoint_clock]]]
  }
  foreach end [lrange [lsort -real -index 0 $ends] 0 4] {
    lassign $end end_slack endpoint startpoint start_clock end_clock
    puts $out [format "worst %s %.4f %s %s %s %s" $corner $end_slack $endpoint $startpoint $start_clock $end_clock]
  }
}

# where the hold buffers sit
# Only the functional mode tells the clock domains apart, because in shift every register runs on clk_scan.
# The classes are read from the fast corner's hold paths, so a session of another corner ends here.
if {$mode ne "func" || "fast" ni $corners} {
  close $out
  exit
}

proc bus_of {name} {
  regsub {\\?\[.*$} $name "" bus
  return $bus
}

proc pin_clocks {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return {}
  }
  lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc clock_pin_of {inst} {
  foreach term {CLK GATE_N GATE} {
    set pin [$inst findITerm $term]
    if {$pin ne "NULL" && [[$pin getMTerm] getSigType] eq "CLOCK"} {
      return [$inst getName]/$term
    }
  }
  return ""
}

# the register, macro or port pins that a buffer's output reaches through buffers
proc reached_pins {buffer} {
  set reached {}
  set queue [list $buffer]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend reached [list port [$port getName]]
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set load [$pin getInst]
      set master [$load getMaster]
      if {![$master isBlock] && [is_buffer $master]} {
        lappend queue $load
      } else {
        lappend reached [list pin [$load getName]/[[$pin getMTerm] getName] $load $pin]
      }
    }
  }
  return $reached
}

# the register, latch, macro or port that drives a buffer's input through buffers
proc driver_of {buffer} {
  set inst $buffer
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {none}
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return {none}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_buffer $master]} {
      return [list pin [$inst getName]/[[$driver getMTerm] getName] $inst]
    }
  }
}

proc launch_clocks {driver} {
  lassign $driver kind name inst
  if {$kind ne "pin"} {
    return {}
  }
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  set clock_pin [clock_pin_of $inst]
  expr {$clock_pin eq "" ? {} : [pin_clocks $clock_pin]}
}

# one endpoint of a buffer: its class, a detail of the path and the endpoint
proc classify {buffer reached} {
  lassign $reached kind name inst pin
  if {$kind eq "port"} {
    if {[string match scan_out* $name]} {
      return [list scan "scan_out port" $name]
    }
    return [list other "output port" $name]
  }
  set master [$inst getMaster]
  set term [[$pin getMTerm] getName]
  if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
    return [list sram [bus_of $term] $name]
  }
  if {[$master isBlock]} {
    if {[string match scan_in* $term]} {
      return [list scan "partition scan_in" $name]
    }
  } elseif {$term eq "SCD" || ([$master isSequential] && [string match *lockup* [$inst getName]] && $term eq "D")} {
    set driver [driver_of $buffer]
    if {[lindex $driver 0] eq "port"} {
      return [list scan "from port [bus_of [lindex $driver 1]]" $name]
    }
    if {[lindex $driver 0] eq "pin" && [[[lindex $driver 2] getMaster] isBlock]} {
      return [list scan "from partition [bus_of [lindex [split [lindex $driver 1] /] end]]" $name]
    }
    set from [launch_clocks $driver]
    set to [pin_clocks [clock_pin_of $inst]]
    if {$from ne $to} {
      return [list scan "[join $from +] to [join $to +]" $name]
    }
    return [list other "scan within [join $to +]" $name]
  } elseif {[$master isSequential] && $term in {RESET_B SET_B}} {
    return [list other "reset pin" $name]
  } elseif {[$master isSequential] && $term in {GATE SCE}} {
    return [list other "clock gate or scan enable" $name]
  } elseif {![$master isSequential]} {
    return [list logic "" $name]
  }

  # a register's data pin or a partition pin: the clocks of the hold path through the buffer
  set paths [find_timing_paths -path_delay min -scenes fast -through [get_pins [$buffer getName]/X] \
    -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths]} {
    return [timed_class [lindex $paths 0] $name]
  }

  # no hold check in func: the clocks of the registers at both ends
  set from [launch_clocks [driver_of $buffer]]
  set to [expr {[$master isBlock] ? {} : [pin_clocks [clock_pin_of $inst]]}]
  set detail "[join $from +] to [join $to +], no hold check in func"
  if {("clk_ring" in $from && "clk_core" in $to) || ("clk_core" in $from && "clk_ring" in $to)} {
    return [list ring $detail $name]
  }
  return [list other $detail $name]
}

proc timed_class {path name} {
  set from [clock_name [get_property $path startpoint_clock]]
  set to [clock_name [get_property $path endpoint_clock]]
  set start [get_property $path startpoint]
  if {$from eq "clk_bx" && $to eq "clk_core"} {
    return [list bx_core "$from to $to" $name]
  }
  if {($from eq "clk_ring" && $to eq "clk_core") || ($from eq "clk_core" && $to eq "clk_ring")} {
    return [list ring "$from to $to" $name]
  }
  if {[get_property $start is_port]} {
    return [list other "input port [bus_of [get_full_name $start]] to $to" $name]
  }
  set cell [get_property [get_cells -of_objects $start] ref_name]
  if {$cell eq "cse_pair"} {
    return [list other "partition pin [bus_of [get_property $start lib_pin_name]] to $to" $name]
  }
  if {$from eq $to} {
    return [list other "within $to" $name]
  }
  return [list other "$from to $to" $name]
}

# a buffer that delays paths of several classes is counted under the first of this order
set class_order {bx_core sram ring scan other}
set classified 0
foreach buffer $hold_buffers {
  set classes {}
  set logic {}
  foreach reached [reached_pins $buffer] {
    set result [classify $buffer $reached]
    if {[lindex $result 0] eq "logic"} {
      lappend logic [lindex $reached 1]
    } else {
      lappend classes $result
    }
  }

  # a buffer ahead of logic: the endpoints of the worst hold paths through it
  if {[llength $logic]} {
    set paths [find_timing_paths -path_delay min -scenes fast -through [get_pins [$buffer getName]/X] \
      -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      lappend classes [timed_class $path [get_full_name [get_property $path endpoint]]]
    }
    if {![llength $paths]} {
      lappend classes [list other "no hold check" [lindex $logic 0]]
    }
  }
  if {![llength $classes]} {
    lappend classes [list other "unconnected" -]
  }
  set chosen ""
  foreach class $class_order {
    set index [lsearch -index 0 $classes $class]
    if {$index >= 0} {
      set chosen [lindex $classes $index]
      break
    }
  }
  set kinds [join [lsort -unique [lmap entry $classes {lindex $entry 0}]] +]
  lassign $chosen class detail endpoint
  puts $out [format "buffer %s %.3f %s %d %s %s %s" [$buffer getName] [master_area [$buffer getMaster]] $class \
    [llength $classes] $kinds $endpoint $detail]
  incr classified
}
puts $out "classified $classified"
close $out
