set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set level $::env(MEASURE_LEVEL)
if {$level eq "cse_top"} {
  set srams {RM_IHPSG13_1P_512x64_c2_bm_bist}
} else {
  set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
}
# The timing figures come from one corner a session, as sign-off runs them, because the sdc's port
# budgets take one reference pin near the mean arrival, and with several corners loaded that pin serves
# them all: the partition's func hold then read 0.0279 ns at the fast corner against sign-off's 0.0264.
set corners [expr {[info exists ::env(MEASURE_CORNERS)] ? $::env(MEASURE_CORNERS) : {slow typ fast}}]
set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set cell_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set partition_views [expr {[info exists ::env(MEASURE_VIEWS)] ? $::env(MEASURE_VIEWS) : "build/cse_pair/views"}]

# physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
if {$level eq "cse_top"} {
  read_lef $partition_views/cse_pair.lef
}

# timing views, one scene per corner
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_dir/lib/${sram}_[dict get $sram_suffix $corner].lib
  }
  if {$level eq "cse_top"} {
    read_liberty -corner $corner $partition_views/cse_pair_$corner.lib
  }
}

if {![file exists $::env(MEASURE_DB)]} {
  puts "MISSING database $::env(MEASURE_DB)"
  exit 3
}
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(MEASURE_DAMAGE)]} {
  source $::env(MEASURE_DAMAGE)
}

# constraints and parasitics of one mode
# port budgets follow the mean arrival of a built tree only when clock_tree_built is set before the sdc.
# The sdc takes its reference pin at the mean arrival that it sees, so extracted parasitics are read
# ahead of it, as sign-off reads them. Read after it, the partition's shift-mode budgets sat on a pin
# 0.020 ns earlier at the fast corner.
set parasitics none
if {[info exists ::env(MEASURE_MODE)]} {
  set clock_tree_built 1
  source $platform/setRC.tcl
  if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    set parasitics extracted
    foreach corner $corners {
      set spef ""
      set library [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
      foreach name [list $corner [string map {typ typical} $corner] $library] {
        if {[file exists $::env(MEASURE_SPEF)/$name.spef]} {
          set spef $::env(MEASURE_SPEF)/$name.spef
        }
      }
      if {$spef eq ""} {
        puts "MISSING parasitics of corner $corner under $::env(MEASURE_SPEF)"
        exit 3
      }
      read_spef -corner $corner $spef
    }
    read_sdc constraints/${level}_$::env(MEASURE_MODE).sdc
    set_propagated_clock [all_clocks]
  } else {
    read_sdc constraints/${level}_$::env(MEASURE_MODE).sdc
    set_propagated_clock [all_clocks]
    set parasitics estimate
    estimate_parasitics -placement
  }
}
