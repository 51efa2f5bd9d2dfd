source $::env(FLOW_SCRIPTS)/load.tcl
load_level $::env(STAGE_DIR)/2_2_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, block pins on the topmetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
  -spacing $metal5_spacing -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset

# Rails and metal5 straps both run east-west, and a strap lies over a rail of its own net. Joined
# along the whole overlap, the stacked vias made a wall on metal2 to metal4 that no north-south wire
# could cross (pair_grt_02), and without any join the straps keep the rails near them from their
# topmetal1 stacks. So pdngen joins each overlap once, and the stacks below add the rest.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# the rotated srams' metal4 pins run east-west under the core's topmetal1 straps, which reach them
# by stacked vias. The macro grid adds no straps of its own, so metal5 stays free over the srams.
define_pdn_grid -name sram -macro -cells $srams -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

# rails under a metal5 strap reach it by a stack at every topmetal1 crossing, as other rails reach topmetal1
set block [ord::get_db_block]
set stack {}
foreach name {via1_2 via2_3 via3_4 via4_5} {
  set via [$block findVia ${name}_2200_440_1_5_410_410]
  if {$via eq "NULL"} {
    error "pdn: no via ${name}_2200_440_1_5_410_410 for the rail stacks"
  }
  lappend stack $via
}
set added 0
set skipped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  set columns {}
  set joins {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
          dict lappend joins [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        continue
      }
      switch [[$box getTechLayer] getName] {
        Metal1 { lappend rails $box }
        Metal5 { lappend straps [list $swire $box] }
        TopMetal1 { lappend columns $box }
      }
    }
  }
  foreach entry $straps {
    lassign $entry swire strap
    foreach rail $rails {
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      if {$y < [$strap yMin] || $y > [$strap yMax]} {
        continue
      }
      foreach column $columns {
        set x [expr {([$column xMin] + [$column xMax]) / 2}]
        if {$x - 1100 < max([$strap xMin], [$rail xMin]) || $x + 1100 > min([$strap xMax], [$rail xMax])} {
          continue
        }
        # pdngen's own join of this rail to the strap may already stand there, and a stack on it breaks via spacing
        set joined 0
        if {[dict exists $joins $y]} {
          foreach join_x [dict get $joins $y] {
            if {abs($join_x - $x) < 4000} {
              set joined 1
            }
          }
        }
        if {$joined} {
          incr skipped
          continue
        }
        foreach via $stack {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        incr added
      }
    }
  }
}
puts "pdn: $added rail stacks under metal5 straps, $skipped left out beside a join"

write_stage 2_3_pdn
