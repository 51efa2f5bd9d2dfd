# three delay cells ahead of u_pair0's clk_core pin put that partition far behind the other three
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set partition [$block findInst u_pair0]
set clock_pin [$partition findITerm clk_core]
for {set step 0} {$step < 3} {incr step} {
  set net [$clock_pin getNet]
  set delay [odb::dbInst_create $block $master trunk_delay_$step]
  $delay setLocation {*}[$partition getLocation]
  $delay setPlacementStatus PLACED
  set output [odb::dbNet_create $block trunk_delay_$step]
  $clock_pin disconnect
  $clock_pin connect $output
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $output
}
