source scripts/measure/load.tcl
source flow/$level/settings.tcl

# Classes by the names that the flow gives its cells, then by master. The first pattern that
# matches wins, so a hold cell or a repair buffer is never counted as logic.
set name_classes {
  sram_output {^macro_output_[0-9]+$}
  hold {^(hold|sram_hold_|macro_hold_|eco_macro_hold_|eco_crossing_hold_)[0-9]+$}
  clock_tree {^(clkbuf_|clkload[0-9]|delaybuf_|trunk_|clock_split_|bx_root_delay|clk_[a-z]+_root_delay_)}
  port {^(input|output)[0-9]+$|^[a-z_0-9]+_buffer$}
  repair {^(fanout|rebuffer|wire|split|load_slew|max_cap|max_length|max_fanout|macro_edge_drive_)[0-9]+$}
}
set master_classes {
  fill {_(fill|decap)_}
  diode {^sg13g2_antennanp$}
  clock_tree {gcp_}
  register {^sg13g2_s?df|^sg13g2_dll}
  tie {^sg13g2_tie}
}
set classes {register clock_tree hold repair sram_output port diode tie logic fill}
set labels {
  register "registers (flops, lockup latches)"
  clock_tree "clock tree (tree buffers, clock gates)"
  hold "hold cells"
  repair "repair buffers"
  sram_output "sram output buffers"
  port "port buffers"
  diode "diodes"
  tie "tie cells"
  logic "logic"
  fill "fill"
}

proc master_area {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

foreach class $classes {
  dict set count_of $class 0
  dict set area_of $class 0.0
  dict set masters_of $class {}
}
set keepout 0.0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set grow [expr {round($macro_halo * $dbu)}]
    set x0 [expr {max([$box xMin] - $grow, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $grow, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $grow, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $grow, [$core yMax])}]
    set keepout [expr {$keepout + ($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu}]
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  set class ""
  if {[$master getType] eq "CORE_SPACER"} {
    set class fill
  }
  foreach {candidate pattern} $name_classes {
    if {$class eq "" && [regexp $pattern $name]} {
      set class $candidate
    }
  }
  foreach {candidate pattern} $master_classes {
    if {$class eq "" && [regexp $pattern $master_name]} {
      set class $candidate
    }
  }
  if {$class eq ""} {
    set class logic
  }
  dict incr count_of $class
  dict set area_of $class [expr {[dict get $area_of $class] + [master_area $master]}]
  dict set masters_of $class $master_name [expr {[dict exists $masters_of $class $master_name]
    ? [dict get $masters_of $class $master_name] + 1 : 1}]
}

set standard 0.0
set standard_count 0
foreach class $classes {
  if {$class ne "fill"} {
    set standard [expr {$standard + [dict get $area_of $class]}]
    incr standard_count [dict get $count_of $class]
  }
}
set free [expr {[$core dx] * double([$core dy]) / $dbu / $dbu - $keepout}]

set out [open $::env(MEASURE_OUT) w]
puts $out "level $level"
puts $out "database $::env(MEASURE_DB)"
puts $out [format "%-40s %7s %11s %7s" class cells "area um2" share]
foreach class $classes {
  set area [dict get $area_of $class]
  set share [expr {$class eq "fill" ? "-" : [format "%.2f%%" [expr {100 * $area / $standard}]]}]
  puts $out [format "%-40s %7d %11.1f %7s" [dict get $labels $class] [dict get $count_of $class] $area $share]
}
puts $out [format "%-40s %7d %11.1f" "standard cells, fill aside" $standard_count $standard]
puts $out [format "%-40s %19.1f" "core less macros and halos" $free]
puts $out [format "%-40s %18.2f%%" "utilization" [expr {100 * $standard / $free}]]
puts $out ""
puts $out "masters by class"
foreach class $classes {
  if {$class in {fill logic register}} {
    continue
  }
  set line {}
  foreach master [lsort -dictionary [dict keys [dict get $masters_of $class]]] {
    lappend line "$master [dict get $masters_of $class $master]"
  }
  puts $out "  [dict get $labels $class]: [join $line {, }]"
}
close $out
