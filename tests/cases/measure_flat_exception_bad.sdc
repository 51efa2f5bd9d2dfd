# the partition's exception with a pin name that no instance has; the flat run must stop on it
set_multicycle_path -hold 2 -end -from [get_clocks clk_bx] -to [get_pins u_pair_capture.no_such_word*/D]
