source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top_reports.tcl
# the sdc places port budgets at the built tree's mean arrival
set ::clock_tree_built 1
load_level $::env(CTS_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports
source $::env(FLOW_SCRIPTS)/top_clocks.tcl

# The clock buffers that this stage takes out left the next repair in the same session with
# inconsistent parasitics (EST-0104), so the balance is a stage of its own and global routing starts
# again from its database.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "trunk"} {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_iterations 2 -allow_congestion
estimate_parasitics -global_routing
report_clock_windows $reports/balance_windows_tree.rpt

# clock bands on routed estimates
# The tree stage balances the bands on placement estimates, which give the trunk's double-width nets
# the one resistance of every clock net, so the partitions' pins came 0.19 ns earlier at global route
# than at the tree and the bands missed each other by up to 0.5 ns (the first run with far bands).
# Each band's chain between its mux and its tap is set again here on the global route's parasitics,
# with buffers taken out as well as put in, towards the same targets as at the tree.
set chain_buffer sg13g2_buf_2
# From global route to the routed extraction the top's registers came 0.166 ns earlier at the slow
# corner and the partitions' clock pins 0.075 ns earlier (top_final_19), so the bands aim this much
# after the partitions' mean here.
set clock_bias 0.09
set chain_step 0.13
set chain_tolerance 0.05
proc band_chain {tap} {
  set chain {}
  set driver [driver_of [[$tap findITerm A] getNet]]
  while {$driver ne "NULL" && [string match *_delay_* [[$driver getInst] getName]]} {
    set inst [$driver getInst]
    lappend chain $inst
    set driver [driver_of [[$inst findITerm A] getNet]]
  }
  return $chain
}
set bands {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_core_tap(_.*)?$} $name]} {
    dict set bands $name [list clk_core [band_registers $inst]]
  } elseif {$name in {clk_bx_tap clk_ring_tap}} {
    dict set bands $name [list [string range $name 0 end-4] [band_registers $inst]]
  }
}
# each round routes the whole level again
proc reroute {} {
  detailed_placement
  global_route -congestion_iterations 2 -allow_congestion
  estimate_parasitics -global_routing
}

# crossing flops
# clk_bx and clk_core share no cell at the top, so the clk_bx band is set against the clk_core
# registers that launch into or capture from clk_bx registers, where the crossing difference is
# taken, rather than against the partitions' clk_bx pins.
set crossing_core {}
set arrivals [clock_arrivals]
set core_times [dict get $arrivals {clk_core slow register}]
foreach {name time} [dict get $arrivals {clk_bx slow register}] {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {$cell eq ""} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach data [get_pins -of_objects $cell] {
    set direction [get_property $data direction]
    if {$direction eq "output"} {
      lappend outputs $data
    } elseif {$direction eq "input" && ![get_property $data is_register_clock]} {
      lappend inputs $data
    }
  }
  set others {}
  if {[llength $inputs]} {
    set others [concat $others [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled]]
  }
  if {[llength $outputs]} {
    set others [concat $others [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled]]
  }
  foreach other $others {
    if {![catch {get_full_name [$other instance]} other_name] && [dict exists $core_times $other_name]} {
      dict set crossing_core $other_name 1
    }
  }
}
puts "crossing flops: [dict size $crossing_core] clk_core registers next to clk_bx"

set chain_added 0
proc balance_bands {} {
  global bands block chain_buffer chain_step chain_tolerance top_register_latency clock_bias crossing_core
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set arrivals [clock_arrivals]
    set core_mean [mean_arrival $arrivals {clk_core slow register}]
    set edits {}
    dict for {name band} $bands {
      lassign $band clock members
      set mean [band_mean_of $arrivals $clock $members]
      if {$clock eq "clk_ring"} {
        set target $core_mean
      } elseif {$clock eq "clk_bx" && [dict size $crossing_core]} {
        set target [band_mean_of $arrivals clk_core $crossing_core]
      } else {
        set target [expr {min([mean_arrival $arrivals [list $clock slow partition] */$clock] + $clock_bias, \
          $top_register_latency)}]
      }
      set steps [expr {int(round(($target - $mean) / $chain_step))}]
      puts [format "bands round %d: %s %.3f ns, target %.3f ns, %+d buffers" $round $name $mean $target $steps]
      if {abs($target - $mean) > $chain_tolerance && $steps != 0} {
        lappend edits $name $steps
      }
    }
    if {![llength $edits]} {
      break
    }
    foreach {name steps} $edits {
      set tap [$block findInst $name]
      set chain [band_chain $tap]
      if {$steps < 0} {
        foreach buffer [lrange $chain 0 [expr {-$steps - 1}]] {
          bypass_buffer $buffer
        }
      } else {
        set mux [[driver_of [[[expr {[llength $chain] ? [lindex $chain end] : $tap}] findITerm A] getNet]] getInst]
        for {set count 0} {$count < $steps} {incr count} {
          buffer_pins [list [$tap findITerm A]] $chain_buffer ${name}_delay_grt_[incr ::chain_added] {*}[center [$mux getBBox]]
        }
      }
    }
    reroute
  }
}
balance_bands
report_clock_windows $reports/balance_windows_bands.rpt

# clock leaves on routed estimates
# Inside a band the tree builder's branches still spread its registers over 0.4 to 0.7 ns at global
# route (the first run with far bands). A leaf net whose registers all come early takes small
# buffers ahead of its driver, so that the band's registers lie within leaf_window of its latest
# one, and the bands are then set to their targets again.
set leaf_buffer sg13g2_buf_1
set leaf_step 0.07
set leaf_window 0.30
set sram_advance 0.20
set leaf_added 0
for {set round 1} {$round <= 2} {incr round} {
  set arrivals [clock_arrivals]
  set edits {}
  dict for {name band} $bands {
    lassign $band clock members
    set times {}
    foreach {register time} [dict get $arrivals [list $clock slow register]] {
      if {[dict exists $members $register]} {
        dict set times $register $time
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    foreach leaf [leaf_nets [$block findInst $name]] {
      lassign $leaf net driver registers
      set leaf_times [lmap register $registers {expr {[dict exists $times $register] ? [dict get $times $register] : [continue]}}]
      if {![llength $leaf_times]} {
        continue
      }
      set delay [expr {min($latest - $leaf_window - [tcl::mathfunc::min {*}$leaf_times], $latest - [tcl::mathfunc::max {*}$leaf_times])}]
      set count [expr {int($delay / $leaf_step)}]
      if {$count > 0} {
        lappend edits $driver $count
      }
    }
  }
  puts "leaves round $round: [expr {[llength $edits] / 2}] leaves delayed"
  if {![llength $edits]} {
    break
  }
  foreach {driver count} $edits {
    set input NULL
    foreach pin_name {A_CLK CLK A} {
      if {$input eq "NULL"} {
        set input [$driver findITerm $pin_name]
      }
    }
    for {set step 0} {$step < $count} {incr step} {
      buffer_pins [list $input] $leaf_buffer clock_leaf_delay_[incr leaf_added] {*}[center [$input getBBox]]
    }
  }
  reroute
}
puts "leaves: $leaf_added buffers"
balance_bands

# sram clock advance
# Counted in the leaf rounds, before the bands' chains moved again, the srams' own delay stages put
# their clock pins 0.05 ns after the registers' mean at global route (the first run of this stage),
# where the plan gives them about 0.2 ns ahead for the read path, and the routed top then missed
# hold at their data inputs. Once the bands are set, each sram clock pin is brought to
# sram_advance ahead of the registers' mean, within sram_tolerance, by taking out the stages before
# its pin or putting more in.
set sram_step 0.10
set sram_tolerance 0.05
set arrivals [clock_arrivals]
set register_mean [mean_arrival $arrivals {clk_core slow register}]
set sram_edits 0
dict for {sram time} [dict get $arrivals {clk_core slow sram}] {
  set pin [[$block findInst [string map {[ \\[ ] \\]} $sram]] findITerm A_CLK]
  set advance [expr {$register_mean - $time}]
  set steps [expr {int(round(($advance - $sram_advance) / $sram_step))}]
  puts [format "sram %s: advance %.3f ns, %+d stages" $sram $advance $steps]
  if {abs($advance - $sram_advance) <= $sram_tolerance} {
    continue
  }
  for {set step 0} {$step < abs($steps)} {incr step} {
    if {$steps > 0} {
      buffer_pins [list $pin] $leaf_buffer clock_leaf_delay_[incr leaf_added] {*}[center [$pin getBBox]]
    } else {
      set driver [[driver_of [$pin getNet]] getInst]
      if {![string match clock_leaf_delay_* [$driver getName]]} {
        break
      }
      bypass_buffer $driver
    }
    incr sram_edits
  }
}
if {$sram_edits} {
  reroute
}
report_clock_windows $reports/balance_windows.rpt

write_stage 4_1_balance
report_clock_tail $reports/balance_clock_tail.rpt slow
