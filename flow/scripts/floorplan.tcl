source $::env(FLOW_SCRIPTS)/load.tcl
load_level

# abc buffers go, repair rebuilds what timing needs
remove_buffers

# one tie cell for each load
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
  repair_tie_fanout -separation 1 $library/$tie
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# projected cell area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set side_a [expr {[$master getWidth] / double($dbu) + 2 * $macro_halo}]
    set side_b [expr {[$master getHeight] / double($dbu) + 2 * $macro_halo}]
    set macro_area [expr {$macro_area + $side_a * $side_b}]
    lappend macros $inst
    continue
  }
  if {[regexp {^sg13g2_(dfrbpq?)_([0-9])$} [$master getName] -> kind drive]} {
    set twin [$db findMaster sg13g2_s${kind}_$drive]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set placeable [expr {$cell_area * $growth_allowance / $utilization}]
set core_area [expr {$placeable + $macro_area}]

# outline, long side north-south, snapped to sites and rows
set core_width [expr {round(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $aspect_ratio / $row_height) * $row_height}]
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2 projected %.0f um2, macros with halos %.0f um2" \
  $cell_area [expr {$cell_area * $growth_allowance}] $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# sram columns, west to east, centred on the height
set column_widths 0.0
foreach column $macro_columns {
  set master [$db findMaster [lindex $column 0]]
  set column_widths [expr {$column_widths + [$master getHeight] / double($dbu) + 2 * $macro_halo}]
}
set free_width [expr {$core_width - $column_widths}]
set cursor $margin_x
foreach column $macro_columns {
  lassign $column master_name index orientation facing share
  set candidates {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend candidates [list [$inst getName] $inst]
    }
  }
  set inst [lindex [lsort -dictionary -index 0 $candidates] $index 1]
  set master [$inst getMaster]
  set column_width [expr {[$master getHeight] / double($dbu)}]
  set column_height [expr {[$master getWidth] / double($dbu)}]
  set x [expr {$cursor + $share * $free_width + $macro_halo}]
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {$margin_y + round(($core_height - $column_height) / 2 / $row_height) * $row_height}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
  set cursor [expr {$x + $column_width + $macro_halo}]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# clock ports at mid-height on the east edge
set pin_pitch 2.52
set y [expr {$die_height / 2 - $pin_pitch * [llength $clock_pins] / 2}]
foreach name $clock_pins {
  place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size $pin_size \
    -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}

# scan_in north and scan_out south in the same column
set scan_inputs [port_names $north_pins]
set scan_outputs [port_names $south_pins]
set count [llength $scan_inputs]
for {set i 0} {$i < $count} {incr i} {
  set x [expr {$margin_x + ($i + 0.5) * $core_width / $count}]
  set x [expr {round($x / $site_width) * $site_width}]
  place_pin -pin_name [lindex $scan_inputs $i] -layer $pin_layer_vertical -pin_size $pin_size \
    -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name [lindex $scan_outputs $i] -layer $pin_layer_vertical -pin_size $pin_size \
    -location [list $x 0] -force_to_die_boundary
}

# front-end word spread evenly over the middle of the west edge, in bit order
set west [port_names $west_pins]
set low [expr {$die_height * (1 - $west_span) / 2}]
set step [expr {$die_height * $west_span / [llength $west]}]
for {set i 0} {$i < [llength $west]} {incr i} {
  set y [expr {$low + ($i + 0.5) * $step}]
  set y [expr {$margin_y + round(($y - $margin_y) / 0.42) * 0.42}]
  place_pin -pin_name [lindex $west $i] -layer $pin_layer_horizontal -pin_size $pin_size \
    -location [list 0 $y] -force_to_die_boundary
}

set east {}
foreach name [port_names $east_pins] {
  if {[lsearch -exact $clock_pins $name] < 0} {
    lappend east $name
  }
}
set_io_pin_constraint -pin_names $east -region right:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.84

write_stage 2_1_floorplan
