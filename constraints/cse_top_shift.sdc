source /opt/signoff/sdc.tcl

# clk_scan
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# clk_core and clk_bx
# the functional clocks are held low while shifting. The partitions' views keep them as clock pins of their
# registers, so the constants say that they clock nothing here.
set_case_analysis 0 [get_ports {clk_core clk_bx}]

# shift mode
# scan_mode at 1 makes every clock mux pass clk_scan and every reset synchronizer pass its reset port.
set_case_analysis 1 [get_ports scan_mode]
# scan_en at 1 selects the scan input of every scan flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# transitions
# the clock trees are built to 0.22 ns at the slow corner, as the flow's constraints hold them
set_max_transition -clock_path 0.22 [all_clocks]

# every timed port on clk_scan
set scan_outside [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_in[*] fe0_word[*] fe1_word[*] fe2_word[*] fe3_word[*] fe_fcmd[*] ring_in[*]}]
set_input_delay {*}$scan_outside -max 20.0 $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*] ser_data[*] ser_strobe ring_out[*]}]
set_output_delay {*}$scan_outside -max 20.0 $scan_outputs
set_output_delay {*}$scan_outside -min 0.0 $scan_outputs

# resets
# with scan_mode at 1 rst_core_n drives every core-domain reset pin directly. It is held high while shifting, so it is bounded to one clk_scan period without a hold check.
# the partitions' views hold their share as the setup of their reset pins, 40.0 ns = 3.0 ns at the top + 37.0 ns in the partition.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on the asynchronous rst_core_n
set_false_path -hold -from [get_ports rst_core_n]
# with scan_mode at 1 rst_bx_n drives every bx-domain reset pin directly, and is bounded the same way.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_bx_n]
# no hold check on the asynchronous rst_bx_n
set_false_path -hold -from [get_ports rst_bx_n]
# with scan_mode at 1 rst_ring_n drives every ring-domain reset pin directly, and is bounded the same way.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_ring_n]
# no hold check on the asynchronous rst_ring_n
set_false_path -hold -from [get_ports rst_ring_n]
