source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
load_level $::env(ECO_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition inputs
# Global routing puts a diode beside every partition input, but a delay cell that it or the eco puts
# later beside the pin takes over the net into the partition, and the diode stays on the net ahead of
# the delay cell. The net then ends on gates inside the partition with no diode, which the top's own
# check cannot see, because the partition's abstract has no gate area: the kit's antenna deck, with a
# diode counted only where the net's own layers join it, found six scan_in nets of u_pair3 at
# ratios of 210 to 670 against 200 (top_final_18). Every partition input net without a diode gets one
# here, beside the pin and just outside the halo, and those nets alone are routed again.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set unprotected {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set outline [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set diodes [lmap other [$net getITerms] {
      expr {[[$other getInst] getMaster] eq $diode_master ? $other : [continue]}
    }]
    if {[llength $diodes] == 0} {
      lappend unprotected [list $net $pin $outline]
    }
  }
}
set channel [open $reports/antenna_partition_inputs.rpt w]
puts $channel "partition input nets without a diode: [llength $unprotected]"
if {[llength $unprotected]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set count 0
  foreach entry $unprotected {
    lassign $entry net pin outline
    set shape [$pin getBBox]
    set y [expr {([$shape yMin] + [$shape yMax] - [$diode_master getHeight]) / 2}]
    if {([$shape xMin] + [$shape xMax]) / 2 < ([$outline xMin] + [$outline xMax]) / 2} {
      set x [expr {[$outline xMin] - round($macro_halo * $dbu) - [$diode_master getWidth]}]
    } else {
      set x [expr {[$outline xMax] + round($macro_halo * $dbu)}]
    }
    set diode [odb::dbInst_create $block $diode_master partition_input_antenna_[incr count]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $channel "[$net getName]: [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  global_connect
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental -congestion_report_file $reports/antenna_partition_congestion.rpt -allow_congestion
  detailed_route -output_drc $reports/antenna_partition_drc.rpt -verbose 1
  puts $channel "router violations [detailed_route_num_drvs]"
}
close $channel

# Diodes on the nets that the eco routed again. In the eco's own session the route after them
# stopped on its congested guides (DRT-0352), so they come in a session of their own, as after the
# first detailed route.
check_antennas -report_file $reports/eco_antennas.rpt
# A route after diodes can leave new nets over the ratio (5 at top_route_10), so diodes and route
# go in rounds until a round adds none.
set channel [open $reports/antenna_drc_count.rpt w]
set routed 0
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  # repair_antennas also answers true where it finds no violation, so the check decides
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas -ratio_margin 10 -iterations 1
  detailed_route -output_drc $reports/antenna_drc.rpt -verbose 1
  puts $channel "round $round: router violations [detailed_route_num_drvs]"
  incr routed
}
if {!$routed} {
  puts $channel "no diodes added, no route in this stage"
}
close $channel
check_antennas -report_file $reports/antenna_antennas.rpt

# A net that a port drives has no driver diffusion, so its gates alone carry its wires. scan_in[4]
# ran 240 um on Metal3 from the top's north edge, above the partitions where there are no rows, to
# its port buffer, an sg13g2_buf_1 in the west band, and six diodes beside the buffer left its ratio
# at 272 against 200 (top_route_14). A buffer that such a net still drives after the rounds takes
# the antenna_port_buffer master, whose larger input gate carries the wire, and only the nets on the
# resized cells are routed again.
proc violating_nets {report} {
  set nets {}
  set net ""
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (.*)$} $line -> name]} {
      set net [string map {\\ {}} $name]
    } elseif {[string match *VIOLATED* $line] && $net ne "" && $net ni $nets} {
      lappend nets $net
    }
  }
  close $channel
  return $nets
}

set antenna_port_buffer sg13g2_buf_4
set port_buffer_master [[ord::get_db] findMaster $antenna_port_buffer]
set resized {}
foreach name [violating_nets $reports/antenna_antennas.rpt] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [driver_of $net] ne "NULL"} {
    continue
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size] && $size < 4} {
      lappend resized $inst
    }
  }
}
set channel [open $reports/antenna_ports.rpt w]
if {[llength $resized]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set touched {}
  foreach inst $resized {
    puts $channel "[$inst getName]: [[$inst getMaster] getName] to $antenna_port_buffer"
    $inst setPlacementStatus PLACED
    $inst swapMaster $port_buffer_master
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
        lappend touched $net
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/antenna_congestion.rpt -allow_congestion
  detailed_route -output_drc $reports/antenna_drc.rpt -verbose 1
  puts $channel "router violations [detailed_route_num_drvs]"
  check_antennas -report_file $reports/antenna_antennas.rpt
} else {
  puts $channel "no port net over the ratio"
}
close $channel
write_stage 5_4_antenna
