source $::env(FLOW_SCRIPTS)/load.tcl
load_level $::env(STAGE_DIR)/3_1_gpl.odb

set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster $lockup_cell]
set tie_master [$db findMaster [lindex $tie_high_cell 0]]

proc lockup_after {inst data} {
  global block lockup_master tie_master tie_high_cell
  set name scan_lockup_[incr ::lockup_count]
  lassign [centre $inst] x y
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm [lindex $tie_high_cell 1]] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# every switching port has a buffer of its own, placed at the port
proc port_buffer {port data} {
  global block
  set name [string map {[ _ ] ""} [$port getName]]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $data
  [$buffer findITerm X] connect $out
  return $out
}

set ::lockup_count 0

# scan flops with their clock tree and place
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match $synchronizer_first_stage [$inst getName]]} {
    lappend first_stages $inst
    continue
  }
  lassign [centre $inst] x y
  lappend flops [list $inst [clock_root [[$inst findITerm CLK] getNet]] $x $y]
}
puts "stitch: [expr {[llength $flops] + [llength $first_stages]}] scan flops,\
  [llength $first_stages] synchronizer first stages"

# a synchronizer's first stage shifts straight into its second stage, never to the chain's end
set follower [dict create]
foreach inst $first_stages {
  foreach pin [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$pin getMTerm] getName] eq "D"} {
      dict set follower [[$pin getInst] getName] $inst
    }
  }
}

# each clock tree gets its own chains, in proportion to its flops, so only the scan_out ports need lockups
set domains [dict create]
foreach flop $flops {
  dict lappend domains [lindex $flop 1] $flop
}
set total [llength $flops]

# a tree too small for half a chain rides at the end of the largest tree's chains, behind a lockup
set largest [lindex [lsort -integer -decreasing -index 1 [lmap {root members} $domains {list $root [llength $members]}]] 0 0]
dict for {root members} $domains {
  if {$root ne $largest && double($scan_chains) * [llength $members] / $total < 0.5} {
    dict lappend domains $largest {*}$members
    dict unset domains $root
  }
}

set shares {}
set given 0
dict for {root members} $domains {
  set share [expr {max(1, int(double($scan_chains) * [llength $members] / $total))}]
  lappend shares [list $root $share [expr {double($scan_chains) * [llength $members] / $total - $share}]]
  incr given $share
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set i 0} {$given < $scan_chains} {incr i} {
  lset shares [expr {$i % [llength $shares]}] 1 [expr {[lindex $shares [expr {$i % [llength $shares]}] 1] + 1}]
  incr given
}

# a small tree keeps its one chain, so the largest give chains back when there are too many
while {$given > $scan_chains} {
  set shares [lsort -integer -decreasing -index 1 $shares]
  lset shares 0 1 [expr {[lindex $shares 0 1] - 1}]
  incr given -1
}

# each tree's flops in equal columns from west to east, and the columns matched to scan_in by position
set groups {}
foreach entry $shares {
  lassign $entry root share
  set members [lsort -integer -index 2 [dict get $domains $root]]
  for {set part 0} {$part < $share} {incr part} {
    set first [expr {$part * [llength $members] / $share}]
    set last [expr {($part + 1) * [llength $members] / $share - 1}]
    set column [lrange $members $first $last]
    set mean [expr {[tcl::mathop::+ {*}[lmap member $column {lindex $member 2}]] / double([llength $column])}]
    lappend groups [list $mean $column]
  }
}
set groups [lsort -real -index 0 $groups]

# chains start at the scan_in ports, or at a hardened block's scan_out pins
set scan_outputs [port_names $chain_outputs]
if {$chain_source eq "port"} {
  # placement's buffer_ports saw these ports unloaded, so each gets its buffer here
  set heads [lmap name [port_names $chain_inputs] {
    set port [$block findBTerm $name]
    port_buffer $port [$port getNet]
  }]
} else {
  set sources [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $partition_master ? [$inst getName] : [continue]}
  }]]
  set source [$block findInst [lindex $sources 0]]
  set heads [lmap name $scan_outputs {
    [$source findITerm "$chain_head_pin[string range $name [string first \[ $name] end]"] getNet
  }]
}
set direction [expr {$chain_direction eq "south" ? "-decreasing" : "-increasing"}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lsort -integer $direction -index 3 [lindex $groups $chain 1]]
  set own [lmap member $members {expr {[lindex $member 1] eq $largest ? $member : [continue]}}]
  set riders [lsort -index 1 [lmap member $members {expr {[lindex $member 1] ne $largest ? $member : [continue]}}]]
  # a chain that ends on a flop ends on one of the largest tree, since a rider driving scan_out
  # would make its port a crossing out of the rider's clock
  if {$chain_end eq "flop" && [llength $riders] > 0 && [llength $own] > 0} {
    set members [concat [lrange $own 0 end-1] $riders [lrange $own end end]]
  } else {
    set members [concat $own $riders]
  }

  set order {}
  foreach member $members {
    lassign $member inst root
    if {[dict exists $follower [$inst getName]]} {
      lappend order [list [dict get $follower [$inst getName]] $root]
    }
    lappend order [list $inst $root]
  }

  set previous [lindex $heads $chain]
  set previous_root ""
  set previous_inst NULL
  foreach member $order {
    lassign $member inst root
    if {$previous_root ne "" && $root ne $previous_root} {
      set previous [lockup_after $previous_inst $previous]
    }
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_root $root
    set previous_inst $inst
  }

  # a partition's port leaves through a lockup latch, so the next level samples half a cycle
  # later, and the top's chains end on a rising-edge flop beside their port
  set port [$block findBTerm [lindex $scan_outputs $chain]]
  set tied [$port getNet]
  $port disconnect
  # the tie that held the port low goes, with the port buffer in front of it
  while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set dead [[lindex [$tied getITerms] 0] getInst]
    set input [$dead findITerm A]
    odb::dbNet_destroy $tied
    set tied [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $dead
  }
  # at the top the port's old net goes on from the partition into the chain,
  # so it takes another name, or a written netlist drives the port twice
  if {$tied ne "NULL" && [$tied getName] eq [$port getName]} {
    $tied rename "scan_link_$chain"
  }
  if {$chain_end eq "lockup"} {
    set previous [lockup_after $previous_inst $previous]
  }
  $port connect [port_buffer $port $previous]
  puts "stitch: chain $chain [llength $order] flops"
}
puts "stitch: $::lockup_count lockup latches"
set open_flops 0
foreach flop $flops {
  incr open_flops [expr {[[[lindex $flop 0] findITerm SCD] getNet] eq "NULL"}]
}
if {$open_flops > 0} {
  error "stitch: $open_flops scan flops left out of every chain"
}

write_stage 3_2_stitch
