# the checks between clk_bx and clk_core with their capture clock's own uncertainty alone, as a top
# sdc that leaves out the ports' allowed difference would time them
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_bx] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_core] -to [get_clocks clk_bx]
set_clock_uncertainty -setup 0.25 -from [get_clocks clk_bx] -to [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 -from [get_clocks clk_core] -to [get_clocks clk_bx]
