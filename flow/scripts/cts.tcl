source $::env(FLOW_SCRIPTS)/load.tcl
load_level $::env(PLACED_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# clock arrivals in ns, as {clock corner kind} -> {instance time ...}, srams apart from registers
proc clock_arrivals {} {
  set macros [::clock_arrival::macros]
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set cell [$pin instance]
      set kind [expr {[[$cell cell] name] in $macros ? "sram" : "register"}]
      dict for {corner time} $corners {
        dict lappend arrivals [list $clock $corner $kind] [get_full_name $cell] [expr {$time * 1e9}]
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

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# a new buffer takes over every load of the net
proc buffer_after {net master name} {
  set block [ord::get_db_block]
  set driver [driver_of $net]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach pin [$net getITerms] {
    if {$pin ne $driver} {
      $pin disconnect
      $pin connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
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

# tree
repair_clock_inverters
# the kit's fanout limit of 8 binds clock nets too, so leaves take at most 8 sinks.
# a buffer every 200 um on the trunks gave 0.3 ns less insertion delay than every 100 um
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -repair_clock_nets -sink_clustering_buffer $clock_leaf_buffer

# The tree builder gives the small trees behind the clock gates its one tree buffer, an
# sg13g2_buf_16, at every leaf too. Each leaf buffer that drives sinks alone takes the leaf master.
set leaf_master [lindex [get_lib_cells */$clock_leaf_buffer] 0]
set leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq $clock_leaf_buffer} {
    continue
  }
  set output [$inst findITerm X]
  set buffered 0
  foreach pin [[$output getNet] getITerms] {
    if {$pin ne $output && [regexp {^sg13g2_(buf|inv)_} [[[$pin getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    replace_cell [get_cells [$inst getName]] $leaf_master
    incr leaves
  }
}
puts "cts: $leaves leaf buffers resized to $clock_leaf_buffer"

# clk_scan port
# The tree builder grows a tree of its own on the clk_scan port's net (an sg13g2_buf_16 and two
# sg13g2_buf_8) ahead of the two clock muxes, whose clk_core and clk_bx inputs take their ports
# straight. In shift the partition's registers then came about 0.3 ns later than in func (insertion
# 2.511 ns against 2.212 ns at the slow corner, pair_final_13), and flat clk_scan skew read 0.802 ns
# (top_final_21). The tree's lower buffers come out and the muxes take the output of its first one,
# which stays as the port's buffer: with no buffer at all, sign-off's electrical check failed the
# port, which switches in func without being a clock there (pair_final_14).
set scan_port_net [$block findNet clk_scan]
set scan_port_first {}
foreach pin [$scan_port_net getITerms] {
  set inst [$pin getInst]
  if {[$pin isInputSignal] && [string match clkbuf_* [$inst getName]]} {
    set scan_port_first $inst
    break
  }
}
if {$scan_port_first eq ""} {
  error "cts: no tree buffer on the clk_scan port's net"
}
set scan_port_output [[$scan_port_first findITerm X] getNet]
set scan_port_buffers {}
set scan_port_loads {}
set nets [list $scan_port_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[string match clkbuf_* [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      if {$inst ne $scan_port_first} {
        lappend scan_port_buffers $inst
      }
      lappend nets [[$inst findITerm X] getNet]
    } elseif {$net ne $scan_port_net} {
      lappend scan_port_loads $pin
    }
  }
}
foreach inst $scan_port_buffers {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach pin $scan_port_loads {
  if {[$pin getNet] ne $scan_port_output} {
    $pin connect $scan_port_output
  }
}
puts "cts: [llength $scan_port_buffers] tree buffers taken out of the clk_scan port, [llength $scan_port_loads] loads on its first buffer [$scan_port_first getName]"

detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_windows $reports/cts_windows_tree.rpt

# gated and ungated registers
# The tree builder put a chain of delay buffers after the core clock mux, which left the registers
# there 0.19 ns later on average than the gated ones (2.086 against 1.897 ns slow, pair_route_04), and
# the worst setup paths run from the former to the latter. Delay buffers come out of that chain
# until the two means are within half a buffer's delay.
proc clock_gate_group {pin} {
  set net [$pin getNet]
  for {set level 0} {$level < 30 && $net ne "NULL"} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || $driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match *slgcp* [$master getName]]} {
      return gated
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ungated
}

proc register_means {} {
  set macros [::clock_arrival::macros]
  set sums {gated 0.0 ungated 0.0}
  set counts {gated 0 ungated 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set cell [$pin instance]
    if {[[$cell cell] name] in $macros} {
      continue
    }
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set group [clock_gate_group $clock_pin]
    dict set sums $group [expr {[dict get $sums $group] + [dict get $corners slow] * 1e9}]
    dict incr counts $group
  }
  return [list [expr {[dict get $sums ungated] / [dict get $counts ungated]}] \
    [expr {[dict get $sums gated] / [dict get $counts gated]}]]
}

set core_mux_net [[[$block findInst u_core_clock_mux.u_mux] findITerm X] getNet]
while {1} {
  lassign [register_means] ungated_mean gated_mean
  set chain {}
  set net $core_mux_net
  while {1} {
    set loads [lsearch -all -inline -not [$net getITerms] [driver_of $net]]
    set delays {}
    foreach pin $loads {
      if {[string match delaybuf_* [[$pin getInst] getName]]} {
        lappend delays [$pin getInst]
      }
    }
    # the mux also feeds the gated branches, and the chain itself runs one buffer to the next
    if {[llength $delays] != 1 || ([llength $chain] && [llength $loads] != 1)} {
      break
    }
    set next [lindex $delays 0]
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
  if {![llength $chain]} {
    break
  }
  set last [lindex $chain end]
  set step [expr {[get_property [get_pins [$last getName]/X] arrival_max_rise] \
    - [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
  puts [format "register balance: ungated %.3f ns, gated %.3f ns, delay buffer %.3f ns" \
    $ungated_mean $gated_mean $step]
  if {$ungated_mean - $gated_mean < $step / 2} {
    break
  }
  bypass_buffer $last
  estimate_parasitics -placement
}

# clk_bx root delay
# the bx tree is much smaller than the core tree, so buffers after the bx clock mux bring the bx
# registers to the arrival of the core capture registers. The same delay then also balances clk_scan in shift.
set bx_delay_master [[ord::get_db] findMaster sg13g2_buf_8]
set bx_root [[$block findInst u_bx_clock_mux.u_mux] findITerm X]
for {set step 1} {$step <= 12} {incr step} {
  set arrivals [clock_arrivals]
  set bx_mean [mean_arrival $arrivals {clk_bx slow register}]
  set core_mean [mean_arrival $arrivals {clk_core slow register} u_pair_capture.*]
  puts [format "bx root: clk_bx %.3f ns, clk_core at the capture registers %.3f ns" $bx_mean $core_mean]
  if {$core_mean - $bx_mean < 0.1} {
    break
  }
  buffer_after [$bx_root getNet] $bx_delay_master bx_root_delay_$step
  estimate_parasitics -placement
}

# sram clock advance
# the tree builder balances the srams against the gated branches, often with delay buffers of their own
# below the leaf. Each step takes out the sram's own buffer, or else moves the clock pin up to the
# driver's input where that net has room under the fanout limit of 8. The advance on the register mean
# is capped at 0.3 ns at the slow corner, so that srams and registers stay within the 0.6 ns skew window.
set advance_cap 0.3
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
    if {$advance + $step > $advance_cap + 0.02} {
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
puts "cts: [remove_stacked_buffers] stacked buffers taken out"
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_buffering
# hold is repaired to 40 ps past the sdc's own uncertainty, which routing and extraction eat
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 10
detailed_placement

# legalizing moves cells far enough to open new misses, so a second, smaller round follows
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffering
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 10
detailed_placement
check_placement -verbose

# hold repair names its cells hold<n>
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
write_stage 4_cts

# reports
estimate_parasitics -placement
report_clock_windows $reports/cts_windows.rpt
set channel [open $reports/cts_hold_buffers.rpt w]
puts $channel [format "hold buffers %d, area %.1f um2, standard cells %.1f um2" [llength $hold_buffers] \
  [cell_area $hold_buffers] [cell_area [standard_cells]]]
close $channel
report_worst_slack -max -digits 3 > $reports/cts_wns.rpt
report_tns -max -digits 3 >> $reports/cts_wns.rpt
report_worst_slack -min -digits 3 >> $reports/cts_wns.rpt
report_tns -min -digits 3 >> $reports/cts_wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $reports/cts_hold.rpt
report_design_area > $reports/cts_area.rpt
