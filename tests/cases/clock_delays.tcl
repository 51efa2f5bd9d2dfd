# delay cells, placed at an instance's origin, one after another ahead of a clock pin
proc insert_clock_delays {block clock_pin inst count prefix} {
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  for {set step 0} {$step < $count} {incr step} {
    set net [$clock_pin getNet]
    set delay [odb::dbInst_create $block $master ${prefix}_$step]
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_$step]
    $clock_pin disconnect
    $clock_pin connect $output
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
  }
}
