source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top_reports.tcl
load_level $::env(PLACED_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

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

proc driver_pin {net} {
  set pin [driver_of $net]
  if {$pin ne "NULL"} {
    return $pin
  }
  return [lindex [$net getBTerms] 0]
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

# clock root
# the clock ports enter at mid-height beside the frame buffer column, so the trunks and the clock
# muxes of the top's own trees start just west of the column's halo, at the ports' height
set port_heights {}
foreach name {clk_core clk_bx clk_ring clk_scan} {
  lappend port_heights [lindex [center [[$block findBTerm $name] getBBox]] 1]
}
set root_y [expr {[tcl::mathop::+ {*}$port_heights] / [llength $port_heights]}]
set column_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $srams} {
    lappend column_west [um [[$inst getBBox] xMin]]
  }
}
set root_x [expr {[tcl::mathfunc::min {*}$column_west] - $macro_halo - 6.0}]

set clock_muxes {}
foreach name {clk_core clk_bx clk_ring} {
  foreach pin [[$block findNet $name] getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      dict set clock_muxes $name $inst
      $inst setLocation [dbu $root_x] [dbu [expr {$root_y + 4 * $row_height * [llength [dict keys $clock_muxes]]}]]
    }
  }
}

# the partitions' clock pins leave the port nets while the top's own trees are built, since the
# tree builder would balance them as plain sinks. They go back on their own trunks below.
foreach name $partitions {
  foreach pin $partition_clock_pins {
    [[$block findInst $name] findITerm $pin] disconnect
  }
}
detailed_placement

# top trees
repair_clock_inverters
# the kit's fanout limit of 8 binds clock nets too, so leaves take at most 8 sinks. The strip is 5 mm
# long, and a buffer every 500 um in place of every 200 um halved the depth of the core tree and took
# its registers from 3.54 to 2.72 ns at the slow corner
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 500 -repair_clock_nets

# clock nets over the fanout limit
# The tree builder left a root driving 32 leaf buffers behind the frame selection's gate, and one at 16
# (top_final_10), against the kit's limit of 8. The loads of such a net are split by height into as few
# groups as the limit allows, each behind a buffer of the tree's kind at the group's centre, until no
# clock net is over the limit.
proc split_clock_fanout {limit master} {
  set block [ord::get_db_block]
  set added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq "NULL"} {
        continue
      }
      set loads [loads_of $net]
      set count [llength $loads]
      if {$count <= $limit} {
        continue
      }
      set groups [expr {int(ceil($count / double($limit)))}]
      set size [expr {int(ceil($count / double($groups)))}]
      set placed {}
      foreach pin $loads {
        lassign [[$pin getInst] getLocation] x y
        lappend placed [list $y $x $pin]
      }
      set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
      for {set first 0} {$first < $count} {incr first $size} {
        set group [lrange $placed $first [expr {$first + $size - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
          set sum_x [expr {$sum_x + [um [lindex $load 1]]}]
          set sum_y [expr {$sum_y + [um [lindex $load 0]]}]
        }
        buffer_pins [lmap load $group {lindex $load 2}] $master clock_split_[incr added] \
          [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      }
      incr split
    }
    if {!$split} {
      break
    }
  }
  return $added
}
puts "clock nets: [split_clock_fanout $clock_fanout_limit sg13g2_buf_16] buffers under nets over the fanout limit"
detailed_placement

# trunks
# every partition has a branch of its own from the root for each of its three clock pins. The branches
# of one partition have their buffers at the same places, so clk_scan leaves the trunk where clk_core
# does and shift is balanced like func. Each branch has the same number of buffers, spaced evenly
# along it, so the near partitions differ from the far ones only by wire. With an sg13g2_buf_8 every
# 400 um the partitions' clk_core pins were reached at 1.428 to 1.799 ns at the slow corner
# (top_route_13), and with an sg13g2_buf_16 every 800 um, half the stages, at 1.076 to 1.420 ns
# (top_route_14), against the plan's 1.2 ns for the trunk.
set trunk_root_buffer sg13g2_buf_16
set trunk_buffer sg13g2_buf_16
set trunk_buffer_distance 800.0
set branches {}
set longest 0.0
foreach name $partitions {
  lassign [center [[[$block findInst $name] findITerm clk_core] getBBox]] pin_x pin_y
  set end_x [expr {$pin_x + 6.0}]
  set length [expr {abs($pin_y - $root_y) + ($root_x - $end_x)}]
  set longest [expr {max($longest, $length)}]
  dict set branches $name [list $end_x $pin_y $length]
}
set stages [expr {int(ceil($longest / $trunk_buffer_distance)) + 1}]

foreach clock $partition_clock_pins {
  set port_net [$block findNet $clock]
  set root [odb::dbInst_create $block [$db findMaster $trunk_root_buffer] trunk_${clock}_root]
  $root setLocation [dbu $root_x] [dbu $root_y]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  set root_net [odb::dbNet_create $block trunk_${clock}_root_clk]
  $root_net setSigType CLOCK
  [$root findITerm X] connect $root_net
  dict for {name branch} $branches {
    lassign $branch end_x pin_y length
    set net $root_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      # up or down the strip first, then west to the pin
      set distance [expr {$length * $stage / ($stages - 1)}]
      set rise [expr {abs($pin_y - $root_y)}]
      if {$distance <= $rise} {
        set x $root_x
        set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * $distance}]
      } else {
        set x [expr {$root_x - ($distance - $rise)}]
        set y $pin_y
      }
      set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] trunk_${clock}_${name}_$stage]
      $buffer setLocation [dbu $x] [dbu $y]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block trunk_${clock}_${name}_${stage}_clk]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
    }
    [[$block findInst $name] findITerm $clock] connect $net
  }
}
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_windows $reports/cts_windows_tree.rpt

# top trees to the partitions' arrival
# the partitions' registers sit at the pin arrival plus the view's insertion delay. The top's trees
# are shorter, so buffers after each clock mux bring the top's registers to the partitions' mean
# at the slow corner. clk_ring has no partition and follows clk_core, which keeps shift balanced.
# If the top is already later, every branch gets one more buffer before its pin instead.
set delay_buffer sg13g2_buf_2
set delay_tolerance 0.05
# each round inserts as many buffers as the last round's delay per buffer says are missing
proc delay_rounds {measure insert} {
  set per_buffer 0.0
  set inserted 0
  for {set round 1} {$round <= 6} {incr round} {
    lassign [uplevel 1 $measure] late early
    if {$inserted > 0} {
      set per_buffer [expr {max(0.02, ($early - $before) / $inserted)}]
    }
    if {$early > $late - $::delay_tolerance} {
      return
    }
    # a long chain's buffers each take more than the first one did, so a round fills nine tenths of
    # the gap and the next one the rest
    set inserted [expr {$per_buffer > 0 ? max(1, int(0.9 * ($late - $early) / $per_buffer)) : 1}]
    set before $early
    for {set count 0} {$count < $inserted} {incr count} {
      uplevel 1 $insert
    }
    # The new buffers stand on one spot until they are legalized, and the wires between them then
    # add delay. Measured before legalizing, clk_bx came out 0.28 ns and clk_ring 0.16 ns late
    # (top_final_14), so each round is judged on legal places.
    detailed_placement
    estimate_parasitics -placement
  }
}

set delay_count 0
foreach clock {clk_core clk_bx clk_ring} {
  set mux [dict get $clock_muxes $clock]
  delay_rounds {
    set arrivals [clock_arrivals]
    set top [mean_arrival $arrivals [list $clock slow register]]
    if {$clock eq "clk_ring"} {
      set target [mean_arrival $arrivals {clk_core slow register}]
    } else {
      set target [mean_arrival $arrivals [list $clock slow partition] */$clock]
    }
    # the top's registers stay within the level's insertion limit, below the partitions' mean
    set target [expr {min($target, $top_register_latency)}]
    puts [format "%s root: top registers %.3f ns, target %.3f ns" $clock $top $target]
    list $target $top
  } {
    set net [[$mux findITerm X] getNet]
    buffer_pins [loads_of $net] $delay_buffer ${clock}_root_delay_[incr delay_count] {*}[center [$mux getBBox]]
  }
}

# partitions to the top's registers, where the top's trees exceed the trunk
delay_rounds {
  set arrivals [clock_arrivals]
  set top [mean_arrival $arrivals {clk_core slow register}]
  set target [mean_arrival $arrivals {clk_core slow partition} */clk_core]
  puts [format "partitions: clk_core %.3f ns, top registers %.3f ns" $target $top]
  list $top $target
} {
  incr delay_count
  dict for {name branch} $branches {
    foreach clock $partition_clock_pins {
      buffer_pins [list [[$block findInst $name] findITerm $clock]] $delay_buffer \
        trunk_${clock}_${name}_delay_$delay_count {*}[lrange $branch 0 1]
    }
  }
}

# sram clock advance
# the tree builder balances the frame buffers against the gated branches. Each step takes out the
# sram's own buffer, or else moves the clock pin up to the driver's input where that net has room under
# the fanout limit of 8. The advance on the register mean is capped at 0.3 ns at the slow corner, so
# that the srams and registers stay within the 0.6 ns skew window.
set sram_advance_cap 0.3
foreach sram [get_cells -hier *u_macro] {
  set name [get_full_name $sram]
  set clock_pin [[sta::sta_to_db_inst $sram] findITerm A_CLK]
  while {1} {
    set arrivals [clock_arrivals]
    set register_mean [mean_arrival $arrivals {clk_core slow register}]
    set sram_arrival [dict get [dict get $arrivals {clk_core slow sram}] $name]
    set advance [expr {$register_mean - $sram_arrival}]
    set leaf [$clock_pin getNet]
    set driver [[driver_of $leaf] getInst]
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    set step [expr {[get_property [get_pins [$driver getName]/X] arrival_max_rise] \
      - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    puts [format "sram advance: %s %.3f ns, next step %.3f ns" $name $advance $step]
    if {$advance + $step > $sram_advance_cap + 0.02} {
      break
    }
    if {[llength [$leaf getITerms]] == 2} {
      bypass_buffer $driver
    } elseif {[llength [$upper getITerms]] <= 8} {
      $clock_pin disconnect
      $clock_pin connect $upper
    } else {
      break
    }
    estimate_parasitics -placement
  }
}

detailed_placement

# constraints again, so that the port budgets follow the mean arrival
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_windows $reports/cts_windows_built.rpt

# setup and hold at both corners
repair_design
repair_timing -setup -repair_tns 100 -max_passes 20
# hold is repaired to 40 ps past the sdc's own uncertainty, which routing and extraction eat
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 10
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 10
detailed_placement
check_placement -verbose

write_stage 4_cts

# reports
estimate_parasitics -placement
report_clock_windows $reports/cts_windows.rpt
report_hold_buffers $reports/cts_hold_buffers.rpt
report_corner_slack $reports/cts_wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $reports/cts_hold.rpt
report_design_area > $reports/cts_area.rpt
