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

# The lanes stand one above the other in the channel between the segment srams, lane 0 south and
# lane 1 north of the srams' mid-height, each across the channel's full width. Left free, the
# placer pulled the segment_word registers to their sram pins, which span 763 um, and the
# one-cycle merge spread over 900 um between them (pair_final_07). Side by side, each lane in its
# half of the channel, they stood 673 um tall at 70% and left no room for the buffers that
# repair and the tree add later (pair_cts_03).
set halo [expr {round($macro_halo * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]
set x0 [expr {[[$sram(0) getBBox] xMax] + $halo}]
set x1 [expr {[[$sram(1) getBBox] xMin] - $halo}]
set centre [expr {([[$sram(0) getBBox] yMin] + [[$sram(0) getBBox] yMax]) / 2}]
set centre [expr {[$core yMin] + ($centre - [$core yMin]) / $row * $row}]
set lane_regions {}
foreach lane {0 1} {
  set height [expr {$member_area($lane) / $lane_utilization / (($x1 - $x0) / double($dbu))}]
  set rows [expr {int(ceil($height * $dbu / $row)) * $row}]
  if {$lane == 0} {
    set y0 [expr {max([$core yMin], $centre - $rows)}]
    set y1 $centre
  } else {
    set y0 $centre
    set y1 [expr {min([$core yMax], $centre + $rows)}]
  }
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
