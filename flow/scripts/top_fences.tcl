source $::env(FLOW_SCRIPTS)/membership.tcl

# members of each fence
set fences [dict create]
foreach {module utilization} $fence_stack {
  dict set fences $module $module
}
dict set fences frame $frame_fence
dict set fences command $command_fence
set fence_of [dict create]
dict for {fence modules} $fences {
  foreach module $modules {
    dict set fence_of $module $fence
  }
  set members($fence) {}
  set member_area($fence) 0.0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set label [dict get $cells [$inst getName]]
  if {$label eq ""} {
    set reached [cone_modules $inst]
    if {[llength $reached] == 1} {
      set label [lindex $reached 0]
    }
  }
  if {[dict exists $fence_of $label]} {
    set fence [dict get $fence_of $label]
    lappend members($fence) $inst
    set master [$inst getMaster]
    set member_area($fence) [expr {$member_area($fence) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# The placer counts every placement blockage of the die as fixed area inside each fence, so the
# frame buffers' halos are lifted while it runs and laid down again after. Rows already stop
# at the buffers' north and south halos.
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# West-edge ports keep their buffers in the west band level with the port. Under the placer's
# routability inflation most of them drifted along the band, up to 450 um (top_grt_05).
set die [$block getDieArea]
set band_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [[$port getBBox] xMin] > [$die xMin]} {
    continue
  }
  foreach pin [$net getITerms] {
    set buffer [$pin getInst]
    if {![string match input* [$buffer getName]] || [$buffer getPlacementStatus] ne "PLACED"} {
      continue
    }
    set y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax] - [[$buffer getMaster] getHeight]) / 2}]
    $buffer setLocation [[$block getCoreArea] xMin] $y
    $buffer setPlacementStatus FIRM
    lappend band_buffers $buffer
  }
}

proc release_fences {} {
  global block fence_regions halos band_buffers
  foreach buffer $band_buffers {
    $buffer setPlacementStatus PLACED
  }
  foreach region $fence_regions {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  foreach box $halos {
    odb::dbBlockage_create $block {*}$box
  }
}

set fence_regions {}
proc make_fence {fence x0 y0 x1 y1} {
  global block dbu members member_area fence_regions
  set region [odb::dbRegion_create $block ${fence}_fence]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${fence}_fence]
  foreach inst $members($fence) {
    $group addInst $inst
  }
  lappend fence_regions $region
  set area [expr {($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu)}]
  puts [format "fence: %s %d cells %.0f um2 in %.2f %.2f %.2f %.2f, utilization %.3f" $fence \
    [llength $members($fence)] $member_area($fence) [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$member_area($fence) / $area}]]
}

# strip east of the partitions, and the column of frame buffers at its north end
set strip_west 0
set buffer_south [[$block getCoreArea] yMax]
set buffer_west [[$block getCoreArea] xMax]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq $partition_master} {
    set strip_west [expr {max($strip_west, [$box xMax])}]
  } else {
    set buffer_south [expr {min($buffer_south, [$box yMin] - $halo)}]
    set buffer_west [expr {min($buffer_west, [$box xMin] - $halo)}]
  }
}
set core [$block getCoreArea]
set row [expr {round($row_height * $dbu)}]
set x0 [expr {$strip_west + round($fence_west_lane * $dbu)}]
set x1 [$core xMax]
set y1 [expr {[$core yMin] + ($buffer_south - [$core yMin]) / $row * $row}]

# the frame buffers' own logic and the formatter beside them, east of the lane
make_fence frame $x0 $y1 $buffer_west [$core yMax]

# The merge and frame selection span the strip east of the lane and stack southwards from the
# frame buffers' halo in the order listed.
foreach {fence utilization} $fence_stack {
  set height [expr {$member_area($fence) / $utilization / (($x1 - $x0) / double($dbu))}]
  set y0 [expr {$y1 - int(ceil($height * $dbu / $row)) * $row}]
  make_fence $fence $x0 $y0 $x1 $y1
  set y1 $y0
}

# The fast-command decode sits in the lane at the east mouth of the channel where fe_fcmd
# enters. Left free, the placer drew it into the west band beside the port buffers, and its
# outputs then crossed a partition to reach the strip.
set mouth 0
set ports [get_ports $command_pins]
foreach port $ports {
  set box [[$block findBTerm [get_name $port]] getBBox]
  incr mouth [expr {([$box yMin] + [$box yMax]) / 2}]
}
set mouth [expr {$mouth / [llength $ports]}]
set height [expr {$member_area(command) / $fence_utilization / $fence_west_lane}]
set half [expr {int(ceil($height * $dbu / 2 / $row)) * $row}]
make_fence command $strip_west [expr {$mouth - $half}] $x0 [expr {$mouth + $half}]
