# three delay cells ahead of u_pair0's clk_core pin put that partition far behind the other three
source [file join [file dirname [info script]] clock_delays.tcl]
set partition [$block findInst u_pair0]
insert_clock_delays $block [$partition findITerm clk_core] $partition 3 trunk_delay
