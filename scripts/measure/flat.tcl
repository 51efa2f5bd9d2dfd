set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set level flat
set corners [expr {[info exists ::env(MEASURE_CORNERS)] ? $::env(MEASURE_CORNERS) : {slow typ fast}}]
set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set cell_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# the sign-off command names each file by its corner's library, as slow_1p08V_125C.spef
proc spef_of {folder corner} {
  global cell_suffix
  foreach name [list $corner [string map {typ typical} $corner] [dict get $cell_suffix $corner]] {
    if {[file exists $folder/$name.spef]} {
      return $folder/$name.spef
    }
  }
  return $folder/$corner.spef
}

# every input of a flat run must exist, or the run stops before any figure
set inputs [list $::env(MEASURE_PAIR_NETLIST) $::env(MEASURE_TOP_NETLIST)]
foreach corner $corners {
  lappend inputs [spef_of $::env(MEASURE_PAIR_SPEF) $corner] [spef_of $::env(MEASURE_TOP_SPEF) $corner]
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

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_dir/lib/${sram}_[dict get $sram_suffix $corner].lib
  }
}

# both levels' final netlists, linked at the top
read_verilog $::env(MEASURE_PAIR_NETLIST)
read_verilog $::env(MEASURE_TOP_NETLIST)
link_design cse_top

# the top's own parasitics, then each partition instance's
# read_spef -corner alone starts a fresh set of parasitics for the corner, named after it, so every later
# file must name that set to be added to it instead of replacing it
set partitions [lsort [lmap cell [get_cells -filter "ref_name == cse_pair" *] {get_full_name $cell}]]
foreach corner $corners {
  read_spef -corner $corner [spef_of $::env(MEASURE_TOP_SPEF) $corner]
  foreach partition $partitions {
    read_spef -name $corner -corner $corner -path $partition [spef_of $::env(MEASURE_PAIR_SPEF) $corner]
  }
}

# the sdc after the parasitics, as sign-off reads them, since its port budgets take their reference pin
# at the mean arrival that it sees
set clock_tree_built 1
read_sdc constraints/cse_top_$::env(MEASURE_MODE).sdc
set_propagated_clock [all_clocks]

# The partition's multicycle paths hold inside each instance flat as they do in the partition's own
# sign-off, where they have their written reasons (doc/constraints.rst). Each is read from the
# partition's sdc of the mode and set on every instance, with its pins and cells under the instance;
# one that finds no pin there stops the run.
set flat_exceptions 0
set exception_lines 0
set pair_sdc constraints/cse_pair_$::env(MEASURE_MODE).sdc
if {[info exists ::env(MEASURE_PAIR_SDC)]} {
  set pair_sdc $::env(MEASURE_PAIR_SDC)
}
set pair_sdc [open $pair_sdc]
foreach line [split [read $pair_sdc] "\n"] {
  if {![string match "set_multicycle_path *" $line]} {
    continue
  }
  if {[regexp {get_ports|-hierarchical|\\$|\$|\{} $line]} {
    puts "MISSING a form of the partition's exception that flat timing cannot place under an instance: $line"
    exit 3
  }
  incr exception_lines
  foreach partition $partitions {
    set scoped $line
    foreach {match kind pattern} [regexp -all -inline {\[get_(pins|cells) ([^\]]+)\]} $line] {
      if {![llength [get_$kind $partition/$pattern]]} {
        puts "MISSING $partition/$pattern of the partition's exception: $line"
        exit 3
      }
      set scoped [string map [list $match "\[get_$kind $partition/$pattern\]"] $scoped]
    }
    eval $scoped
    incr flat_exceptions
  }
}
close $pair_sdc
if {[info exists ::env(MEASURE_DAMAGE)]} {
  source $::env(MEASURE_DAMAGE)
}

# a preview runs on placed netlists with estimated parasitics, which proves the hierarchy and constraints only
set parasitics extracted
if {[info exists ::env(MEASURE_PREVIEW)] && $::env(MEASURE_PREVIEW)} {
  set parasitics estimate
}
