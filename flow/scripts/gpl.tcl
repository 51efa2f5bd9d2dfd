source $::env(FLOW_SCRIPTS)/load.tcl
load_level $::env(STAGE_DIR)/2_3_pdn.odb

# a buffer at every port, so the placer puts it beside the pin
buffer_ports -inputs -outputs

# The placer takes the pins of a macro turned by 90 degrees as if its outline were not turned, and
# so saw every pin of the SRAM columns about 240 to 330 um from where it lies, which dragged the
# logic of each SRAM and all its tie cells that far away (pair_grt_03). While it runs, each signal
# pin of a turned macro is stood in for by a fixed buffer at the pin, and the pins are joined again after.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set proxy_master [[ord::get_db] findMaster sg13g2_buf_1]
set proxies {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    continue
  }
  set outline [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET}} {
      continue
    }
    set shape [$pin getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {abs($x - [$outline xMin]) < abs($x - [$outline xMax])} {
      set x [expr {[$outline xMin] - [$proxy_master getWidth]}]
    } else {
      set x [$outline xMax]
    }
    set proxy [odb::dbInst_create $block $proxy_master pin_proxy_[llength $proxies]]
    $proxy setLocation $x [expr {$y - [$proxy_master getHeight] / 2}]
    $proxy setPlacementStatus FIRM
    $pin disconnect
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
      [$proxy findITerm X] connect $net
    } else {
      [$proxy findITerm A] connect $net
    }
    lappend proxies [list $proxy $pin $net]
  }
}
puts "gpl: [llength $proxies] macro pins stood in for"

if {[info exists fence_stack]} {
  source $::env(FLOW_SCRIPTS)/top_fences.tcl
}

# timing-driven placement is left off, since with scan flops on IHP it stalls
global_placement -density $place_density -routability_driven

# fences bind global placement only, so that repair and legalization may put new buffers inside them
if {[info exists fence_stack]} {
  release_fences
}

# Each macro output drives a buffer of its own outside the halo, level with the pin, so that the
# long wire to the register that reads it hangs on a cell and not on the macro pin (an sram data
# output took 70 fF against its 64 fF limit in pair_final_07).
set output_buffers 0
foreach entry $proxies {
  lassign $entry proxy pin net
  lassign [$proxy getLocation] x y
  odb::dbInst_destroy $proxy
  if {![info exists macro_output_buffer] || [[$pin getMTerm] getIoType] ne "OUTPUT"} {
    $pin connect $net
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_output_buffer] macro_output_$output_buffers]
  set outline [[$pin getInst] getBBox]
  if {$x < [$outline xMin]} {
    set x [expr {[$outline xMin] - round($macro_halo * $dbu) - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$outline xMax] + round($macro_halo * $dbu)}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block macro_output_${output_buffers}_pin]
  $pin connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  $buffer setDoNotTouch 1
  incr output_buffers
}
puts "gpl: $output_buffers macro outputs buffered at their pins"

write_stage 3_1_gpl
