set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source $::env(LEVEL_SETTINGS)
source $::env(FLOW_SCRIPTS)/extraction.tcl

set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc load_level {{database ""} {corners {slow fast}}} {
  global platform sram_dir srams hard_blocks corner_libs

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  foreach {block views} $hard_blocks {
    read_lef $views/$block.lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $corner_libs $corner] cells suffix
    read_liberty -corner $corner $platform/lib/$cells.lib
    foreach sram $srams {
      read_liberty -corner $corner $sram_dir/lib/${sram}_$suffix.lib
    }
    foreach {block views} $hard_blocks {
      read_liberty -corner $corner $views/${block}_$corner.lib
    }
  }

  if {$database eq ""} {
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
  } else {
    read_db $database
  }
  read_sdc $::env(SDC)

  source $platform/setRC.tcl
  set_estimate_rc
  set_thread_count $::env(THREADS)
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc write_stage {name} {
  file mkdir $::env(STAGE_DIR)
  write_db $::env(STAGE_DIR)/$name.odb
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# a flop's clock tree is named by the net where tracing back through buffers and gates stops
proc clock_root {net} {
  while {1} {
    set pin [driver_of $net]
    if {$pin eq "NULL"} {
      return [$net getName]
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {gcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
}

# Timing repair strings buffers one after another at the same spot, up to six in a row at global
# route (pair_route_04) and 40 in a row, 4.2 ns, at placement (pair_place_09), each driving only
# the next. A buffer whose only load is another buffer within 20 um is taken out. remove_buffers
# crashes in the router's net removal, so the buffers are unhooked by hand and their emptied nets
# are left to the routing stage. Hold buffers and cells set dont_touch stay.
proc remove_stacked_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stacked 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]
        || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "SIGNAL"
        || [llength [$input getBTerms]] || [llength [$output getBTerms]]} {
      continue
    }
    set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm X]]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {![string match sg13g2_buf_* [[$next getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$next getLocation] next_x next_y
    if {abs($x - $next_x) + abs($y - $next_y) < 20 * $dbu} {
      $load disconnect
      [$inst findITerm X] disconnect
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      $load connect $input
      incr stacked
    }
  }
  return $stacked
}


# Hold at a macro's inputs (an sram, or a partition at the top) is mended by delay cells beside the
# macro pin, in the room kept for them outside the halo, so that the shared path upstream keeps its
# timing. Each round gives every input with less than margin of hold slack, and at least 1 ns of
# setup slack to pay for it, one more cell of the given master. Returns the number of cells added.
proc repair_macro_input_hold {margin master prefix {rounds 3}} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_master [[ord::get_db] findMaster $master]
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -global_routing
    set added 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set outline [$inst getBBox]
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set sta_pin [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
        set hold [get_property $sta_pin slack_min]
        set setup [get_property $sta_pin slack_max]
        if {![string is double -strict $hold] || $hold >= $margin || $setup < 1.0} {
          continue
        }
        set shape [$pin getBBox]
        set y [expr {([$shape yMin] + [$shape yMax] - [$delay_master getHeight]) / 2}]
        if {([$shape xMin] + [$shape xMax]) / 2 < ([$outline xMin] + [$outline xMax]) / 2} {
          set x [expr {[$outline xMin] - round($macro_halo * $dbu) - [$delay_master getWidth]}]
        } else {
          set x [expr {[$outline xMax] + round($macro_halo * $dbu)}]
        }
        insert_buffer -buffer_cell $master -load_pins $sta_pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
        incr count
        incr added
      }
    }
    if {$added == 0} {
      break
    }
  }
  return $count
}
