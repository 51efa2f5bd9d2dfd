proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc center {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the partition's own insertion delay, midway between the view's min and max clock tree path
proc partition_latency {corner pin} {
  global hard_blocks partition_master
  set views [dict get $hard_blocks $partition_master]
  set channel [open $views/${partition_master}_$corner.lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set text [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
  set times {}
  foreach kind {min max} {
    regexp "${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"" $text -> time
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

set partition_clock_pins {clk_core clk_bx clk_scan}
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? [$inst getName] : [continue]}
}]]
set internal {}
foreach corner {slow fast} {
  foreach pin $partition_clock_pins {
    dict set internal $corner $pin [partition_latency $corner $pin]
  }
}

# clock arrivals in ns, as {clock corner kind} -> {sink time ...}. A partition's sink is its clock pin
# plus the view's insertion delay, and "pin" is the pin alone.
proc clock_arrivals {} {
  global partitions partition_clock_pins internal partition_master srams
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set master [get_name [[$pin instance] cell]]
      if {$master eq $partition_master} {
        continue
      }
      set kind [expr {$master in $srams ? "sram" : "register"}]
      dict for {corner time} $corners {
        dict lappend arrivals [list $clock $corner $kind] [get_full_name [$pin instance]] [expr {$time * 1e9}]
      }
    }
  }
  foreach name $partitions {
    foreach pin_name $partition_clock_pins {
      set pin [get_pins $name/$pin_name]
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {corner time} $corners {
          set time [expr {$time * 1e9}]
          dict lappend arrivals [list $clock $corner pin] $name/$pin_name $time
          dict lappend arrivals [list $clock $corner partition] $name/$pin_name \
            [expr {$time + [dict get $internal $corner $pin_name]}]
        }
      }
    }
  }
  return $arrivals
}

proc mean_arrival {arrivals key {pattern *}} {
  set sum 0.0
  set count 0
  foreach {name time} [dict get $arrivals $key] {
    if {[string match $pattern $name]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc report_clock_windows {file} {
  set arrivals [clock_arrivals]
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %-9s %6s %7s %7s %7s %7s" clock corner sinks count min mean max spread]
  foreach key [lsort [dict keys $arrivals]] {
    set times [dict values [dict get $arrivals $key]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $channel [format "%-10s %-6s %-9s %6d %7.3f %7.3f %7.3f %7.3f" {*}$key [llength $times] \
      $low [mean_arrival $arrivals $key] $high [expr {$high - $low}]]
  }
  close $channel
}

# the earliest and latest sinks of each clock at one corner
proc report_clock_tail {file corner {count 12}} {
  set arrivals [clock_arrivals]
  set channel [open $file w]
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock key_corner kind
    if {$key_corner ne $corner || $kind ni {register sram}} {
      continue
    }
    set sinks [lsort -real -index 1 [lmap {name time} [dict get $arrivals $key] {list $name $time}]]
    foreach {label part} [list early [lrange $sinks 0 [expr {$count - 1}]] late [lrange $sinks end-[expr {$count - 1}] end]] {
      foreach sink $part {
        puts $channel [format "%-10s %-8s %-5s %7.3f %s" $clock $kind $label [lindex $sink 1] [lindex $sink 0]]
      }
    }
  }
  close $channel
}

# a new buffer at the given place drives the pins, and takes its input from their net
proc buffer_pins {pins master name x y} {
  set block [ord::get_db_block]
  set input [[lindex $pins 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $buffer
}

proc loads_of {net} {
  set driver [driver_of $net]
  return [lmap pin [$net getITerms] {expr {$pin eq $driver ? [continue] : $pin}}]
}

# the buffer's loads move to its input net
proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $buffer} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# the output of a clock tree cell that drives a net, or NULL for a register or a macro
proc clock_output {inst} {
  if {[[$inst getMaster] isBlock]} {
    return NULL
  }
  foreach pin_name {GCLK X Y} {
    set output [$inst findITerm $pin_name]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      return $output
    }
  }
  return NULL
}

proc band_registers {tap} {
  set names {}
  foreach leaf [leaf_nets $tap] {
    foreach name [lindex $leaf 2] {
      dict set names $name 1
    }
  }
  return $names
}

# {net driver registers} for every net below the tap that drives registers and macros only
proc leaf_nets {tap} {
  set leaves {}
  set nets [list [[$tap findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers {}
    set inner 0
    foreach pin [loads_of $net] {
      set output [clock_output [$pin getInst]]
      if {$output ne "NULL"} {
        lappend nets [$output getNet]
        set inner 1
      } else {
        lappend registers [string map {\\ {}} [[$pin getInst] getName]]
      }
    }
    if {!$inner && [llength $registers]} {
      lappend leaves [list $net [[driver_of $net] getInst] $registers]
    }
  }
  return $leaves
}



proc band_mean_of {arrivals clock names} {
  set sum 0.0
  set count 0
  foreach {name time} [dict get $arrivals [list $clock slow register]] {
    if {[dict exists $names $name]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
