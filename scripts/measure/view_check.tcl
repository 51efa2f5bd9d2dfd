set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set cell_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set side $::env(MEASURE_SIDE)
set corner $::env(MEASURE_CORNER)
set mode [expr {[info exists ::env(MEASURE_MODE)] ? $::env(MEASURE_MODE) : "func"}]
set work $::env(MEASURE_WORK)
file mkdir $work
set wrapper_sdc $work/${mode}_$corner.sdc

# the sign-off command names each file by its corner's library, as slow_1p08V_125C.spef
proc spef_of {folder corner} {
  global cell_suffix
  foreach name [list $corner [string map {typ typical} $corner] [dict get $cell_suffix $corner] cse_pair_$corner] {
    if {[file exists $folder/$name.spef]} {
      return $folder/$name.spef
    }
  }
  return $folder/$corner.spef
}

# the worst setup and hold path through every data port, in ns, with its far end
proc write_slacks {out label} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {min_max check} {max setup min hold} {
      set ends [find_timing_paths $through $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        continue
      }
      set end [lindex $ends 0]
      set far [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      puts $out [format "slack %s %s %s %.4f %s" $label $check $name [expr {[$end slack] * 1e9}] [get_full_name $far]]
    }
  }
}

# The wrapper's constraints are the flat ones, with each port delay counted from the clock port. A
# budget counts from a reference register's clock pin, whose arrival is inside the view, so it is
# added to an input delay and taken from an output delay, late arrival for max and early for min.
# Constraints on the partition's own pins and cells have no object in the wrapper and are dropped.
# With delays_only, the port delays alone are written, each replacing the one before.
proc write_wrapper_sdc {out file delays_only} {
  write_sdc -no_timestamp $file.flat
  set source [open $file.flat]
  set text [string map [list "\\\n" ""] [read $source]]
  close $source
  set sdc [open $file w]
  foreach line [split $text "\n"] {
    set delay_line [regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
                      -> command kind delay before reference after]
    if {$delay_line} {
      set min_max [expr {[string match *-max* $before] ? "max" : "min"}]
      set arrival [get_property [get_pins $reference] arrival_${min_max}_rise]
      set sign [expr {$kind eq "input" ? 1 : -1}]
      set line "$command [format %.4f [expr {$delay + $sign * $arrival}]] $before $after"
      if {$delays_only} {
        puts $sdc [string map {" -add_delay" ""} $line]
      }
    }
    if {$delays_only || [string match current_design* $line]} {
      continue
    }
    if {[regexp {get_(pins|cells|nets)} $line]} {
      puts $out "dropped [lindex [split $line] 0]"
      continue
    }
    puts $sdc $line
  }
  close $sdc
}

if {$side eq "flat"} {
  set inputs [list $::env(MEASURE_NETLIST) [spef_of $::env(MEASURE_SPEF) $corner]]
} else {
  set inputs [list $::env(MEASURE_VIEW) $work/wrapper.v $wrapper_sdc $work/${mode}_$corner.nominal.sdc]
}
set missing 0
foreach path $inputs {
  if {![file exists $path]} {
    puts "MISSING $path"
    incr missing
  }
}
if {$missing} {
  exit 3
}

set out [open $::env(MEASURE_OUT) w]
puts $out "side $side"
puts $out "corner $corner"
puts $out "mode $mode"
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib

if {$side eq "flat"} {
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_[dict get $sram_suffix $corner].lib
  }
  read_verilog $::env(MEASURE_NETLIST)
  link_design cse_pair
  puts $out "netlist $::env(MEASURE_NETLIST)"
  puts $out "parasitics [spef_of $::env(MEASURE_SPEF) $corner]"

  # parasitics ahead of the constraints, as the sign-off reads them, so that the port budgets
  # count from the register nearest the extracted tree's mean arrival
  read_spef [spef_of $::env(MEASURE_SPEF) $corner]
  set clock_tree_built 1
  read_sdc constraints/cse_pair_$mode.sdc
  set_propagated_clock [all_clocks]

  # the wrapper: the view alone, with the partition's ports
  set widths {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set base $name
    set index {}
    regexp {^(.*)\[([0-9]+)\]$} $name -> base index
    dict lappend widths $base $index
    dict set directions $base [get_property $port direction]
  }
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module view_check ([join [dict keys $widths] {, }]);"
  dict for {base indices} $widths {
    set range ""
    if {[lindex $indices 0] ne ""} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $wrapper "  [dict get $directions $base] $range$base;"
  }
  puts $wrapper "  cse_pair u_pair ([join [lmap base [dict keys $widths] {string cat . $base ( $base )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
} else {
  read_liberty $::env(MEASURE_VIEW)
  read_verilog $work/wrapper.v
  link_design view_check
  puts $out "library $::env(MEASURE_VIEW)"
  read_sdc $wrapper_sdc
}

# with the mode's on-chip variation, then without it to show how much of the difference it makes
write_slacks $out ocv
if {$side eq "flat"} {
  write_wrapper_sdc $out $wrapper_sdc 0
}
unset_timing_derate
if {$side eq "flat"} {
  write_wrapper_sdc $out $work/${mode}_$corner.nominal.sdc 1
} else {
  read_sdc $work/${mode}_$corner.nominal.sdc
}
write_slacks $out nominal
close $out
