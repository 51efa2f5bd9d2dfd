source $::env(FLOW_SCRIPTS)/membership.tcl

# members of each lane
foreach lane {0 1} {
  set label "u_row_merge.lane\\\[$lane\\\]"
  set members($lane) {}
  set member_area($lane) 0.0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set own [dict get $cells [$inst getName]]
    if {$own eq ""} {
      set reached [cone_modules $inst]
      if {[llength $reached] == 1} {
        set own [lindex $reached 0]
      }
    }
    if {$own eq $label} {
      lappend members($lane) $inst
      set master [$inst getMaster]
      set member_area($lane) [expr {$member_area($lane) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set sram($lane) [$block findInst "u_row_merge.lane\\\[$lane\\\].u_segment_sram.u_macro"]
  if {$sram($lane) eq "NULL"} {
    error "pair_fences: no segment sram for lane $lane"
  }
}

# Each lane's registers and merge logic stand together in its half of the channel between the
# segment srams, centred on the srams' height. Left free, the placer pulled the segment_word
# registers to their sram pins, which span 763 um, and the one-cycle merge spread over 900 um
# between them (pair_final_07).
set halo [expr {round($macro_halo * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]
set west [expr {[[$sram(0) getBBox] xMax] + $halo}]
set east [expr {[[$sram(1) getBBox] xMin] - $halo}]
set middle [expr {($west + $east) / 2}]
set centre [expr {([[$sram(0) getBBox] yMin] + [[$sram(0) getBBox] yMax]) / 2}]
set lane_regions {}
foreach lane {0 1} {
  if {$lane == 0} {
    set x0 $west
    set x1 $middle
  } else {
    set x0 $middle
    set x1 $east
  }
  set height [expr {$member_area($lane) / $lane_utilization / (($x1 - $x0) / double($dbu))}]
  set half [expr {int(ceil($height * $dbu / 2 / $row)) * $row}]
  set y0 [expr {max([$core yMin], $centre - $half)}]
  set y1 [expr {min([$core yMax], $centre + $half)}]
  set region [odb::dbRegion_create $block lane${lane}_fence]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region lane${lane}_fence]
  foreach inst $members($lane) {
    $group addInst $inst
  }
  lappend lane_regions $region
  set area [expr {($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu)}]
  puts [format "fence: lane %d %d cells %.0f um2 in %.2f %.2f %.2f %.2f, utilization %.3f" $lane \
    [llength $members($lane)] $member_area($lane) [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$member_area($lane) / $area}]]
}

proc release_fences {} {
  global lane_regions
  foreach region $lane_regions {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
