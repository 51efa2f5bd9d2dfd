source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
load_level $::env(ECO_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(REPORTS)
file mkdir $reports

# Diodes on the nets that the eco routed again. In the eco's own session the route after them
# stopped on its congested guides (DRT-0352), so they come in a session of their own, as after the
# first detailed route.
check_antennas -report_file $reports/eco_antennas.rpt
# A route after diodes can leave new nets over the ratio (5 at top_route_10), so diodes and route
# go in rounds until a round adds none.
set channel [open $reports/antenna_drc_count.rpt w]
set routed 0
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![repair_antennas -ratio_margin 10 -iterations 1]} {
    break
  }
  detailed_route -output_drc $reports/antenna_drc.rpt -verbose 1
  puts $channel "round $round: router violations [detailed_route_num_drvs]"
  incr routed
}
if {!$routed} {
  puts $channel "no diodes added, no route in this stage"
}
close $channel
check_antennas -report_file $reports/antenna_antennas.rpt
write_stage 5_4_antenna
