source $::env(FLOW_SCRIPTS)/load.tcl
load_level

remove_buffers
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
  repair_tie_fanout -separation 1 $library/$tie
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# projected cell area of the top's own logic, flops counted as their scan twins
set cell_area 0.0
set partitions {}
set frame_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partitions [list [$inst getName] $inst]
    continue
  }
  if {[$master isBlock]} {
    lappend frame_buffers [list [$inst getName] $inst]
    continue
  }
  if {[regexp {^sg13g2_(dfrbpq?)_([0-9])$} [$master getName] -> kind drive]} {
    set master [$db findMaster sg13g2_s${kind}_$drive]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
set frame_buffers [lmap entry [lsort -dictionary -index 0 $frame_buffers] {lindex $entry 1}]

# the column of partitions sets the height, the top's logic and the frame buffers the strip
set pair_master [$db findMaster $partition_master]
set pair_width [um [$pair_master getWidth]]
set pair_height [um [$pair_master getHeight]]
set sram_master [[lindex $frame_buffers 0] getMaster]
set sram_width [um [$sram_master getHeight]]
set sram_height [um [$sram_master getWidth]]
set count [llength $partitions]
set core_height [expr {$count * $pair_height + ($count - 1) * $partition_channel}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set sram_keepout [expr {[llength $frame_buffers] * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
set needed [expr {$cell_area * $growth_allowance / $utilization}]
set strip_width [expr {($needed + $sram_keepout - $west_band * $core_height) / $core_height}]
set strip_width [expr {max($strip_width, $sram_width + 2 * $macro_halo + $strip_logic_min)}]
set strip_width [expr {ceil($strip_width / $site_width) * $site_width}]
set core_width [expr {$west_band + $pair_width + $strip_width}]

set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($column_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2 projected %.0f um2, strip %.2f um" \
  $cell_area [expr {$cell_area * $growth_allowance}] $strip_width]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions in one column behind the west band, the first by name at the south
set column_x [expr {$margin_x + $west_band}]
for {set k 0} {$k < $count} {incr k} {
  set inst [lindex $partitions $k]
  set y [expr {$margin_y + $k * ($pair_height + $partition_channel)}]
  $inst setOrient R0
  $inst setLocation [dbu $column_x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s R0 at %.2f %.2f" [$inst getName] $column_x $y]
}

# frame buffers stacked flush with the strip's east edge, so no sliver of rows is left behind
# them, and at the north end, so that the merge and frame selection at mid-height have the
# strip's whole width
set stack_height [expr {[llength $frame_buffers] * $sram_height + ([llength $frame_buffers] - 1) * 2 * $macro_halo}]
set x [expr {floor(($margin_x + $core_width - $sram_width) / $site_width) * $site_width}]
set y [expr {$margin_y + floor(($core_height - $stack_height - $macro_halo) / $row_height) * $row_height}]
foreach inst $frame_buffers {
  $inst setOrient $sram_orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.2f %.2f" [$inst getName] $sram_orientation $x $y]
  set y [expr {$y + $sram_height + 2 * $macro_halo}]
}

# rows stop at the partitions' edges, so the west band keeps its rows and the channels have none
cut_rows -halo_width_x 0 -halo_width_y [expr {$partition_channel / 2}]
# Beside the frame buffers the rows stop at the halo, not at the macro's edge. Rows cut at the
# edge carried their Metal1 rails onto the buffers' own Metal1 at their west edge, 414 faults in
# LVS (top_final_10). A row that reaches into a buffer's halo is made again, ending a site short of it.
foreach inst $frame_buffers {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set west [expr {[$box xMin] - $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $west || [$row_box xMin] >= [$box xMax] + $halo
        || [$row_box yMax] <= [$box yMin] - $halo || [$row_box yMin] >= [$box yMax] + $halo} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {($west - $origin_x) / $site_width - 1}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
    }
  }
}

# front-end words at the height of their partition's own pins
for {set k 0} {$k < $count} {incr k} {
  set inst [lindex $partitions $k]
  foreach name [port_names fe${k}_word*] {
    regexp {\[([0-9]+)\]} $name -> bit
    set box [[$inst findITerm "${partition_west_pin}\[$bit\]"] getBBox]
    set y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size $pin_size \
      -location [list 0 $y] -force_to_die_boundary
  }
}

# fast command at the mouth of the channel above the second partition
set channel_y [expr {[um [[[lindex $partitions 1] getBBox] yMax]] + $partition_channel / 2}]
set commands [port_names $command_pins]
set pin_pitch 2.52
set y [expr {$channel_y - $pin_pitch * ([llength $commands] - 1) / 2}]
foreach name $commands {
  place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size $pin_size \
    -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}

# scan_in over the north partition, each in line with that partition's own pin
set north_pair [lindex $partitions end]
foreach name [port_names scan_in*] {
  set box [[$north_pair findITerm "$partition_scan_pin[string range $name [string first \[ $name] end]"] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer $pin_layer_vertical -pin_size $pin_size \
    -location [list $x $die_height] -force_to_die_boundary
}

# clocks at mid-height on the east edge
set y [expr {$die_height / 2 - $pin_pitch * [llength $clock_pins] / 2}]
foreach name $clock_pins {
  place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size $pin_size \
    -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}

set east {}
foreach name [port_names $east_pins] {
  if {[lsearch -exact $clock_pins $name] < 0} {
    lappend east $name
  }
}
set low [expr {round($die_height * 0.45)}]
set high [expr {round($die_height * 0.55)}]
set_io_pin_constraint -pin_names $east -region right:$low-$high
set strip_x [expr {round($column_x + $pair_width + $macro_halo)}]
set_io_pin_constraint -pin_names [port_names $strip_north_pins] -region top:$strip_x-[expr {round($die_width)}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.84

write_stage 2_1_floorplan
