source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 8.316 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_bx
# clk_bx is divided by 3 from clk_core outside the block with coincident rising edges. It is declared as a
# generated clock on its own port so that bx and core paths are timed with that edge relation.
create_generated_clock -name clk_bx -source [get_ports clk_core] -divide_by 3 [get_ports clk_bx]
set_clock_uncertainty -setup 0.75 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bx]

# clk_bx and clk_core at the ports
# The chip may bring either clock to its port up to 0.1 ns after the other (doc/integration.rst, Clocks).
# Only checks between the two clocks see that difference, so each of them takes it on top of its capture
# clock's own uncertainty: hold 0.05 + 0.1 ns both ways, setup 0.25 + 0.1 ns into clk_core and
# 0.75 + 0.1 ns into clk_bx. The flow reads these four lines from this file where it closes the crossings.
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_bx] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_core] -to [get_clocks clk_bx]
set_clock_uncertainty -setup 0.35 -from [get_clocks clk_bx] -to [get_clocks clk_core]
set_clock_uncertainty -setup 0.85 -from [get_clocks clk_core] -to [get_clocks clk_bx]

# functional mode
# scan_mode at 0 makes every clock mux pass its functional clock and every reset synchronizer drive its domain.
set_case_analysis 0 [get_ports scan_mode]
# scan_en at 0 selects the functional input of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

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

# west: front-end word
set bx_outside [at_mean_arrival clk_bx]
set_input_delay {*}$bx_outside -max 12.0 [get_ports {fe_word[*]}]
set_input_delay {*}$bx_outside -min 0.0 [get_ports {fe_word[*]}]

# east: resync from the top's command decoder
set_input_delay {*}$bx_outside -max 12.474 [get_ports bx_resync]
set_input_delay {*}$bx_outside -min 0.0 [get_ports bx_resync]

# east: configuration bus in
set core_outside [at_mean_arrival clk_core]
set cfg_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_outside -max 4.158 $cfg_inputs
set_input_delay {*}$core_outside -min 0.0 $cfg_inputs

# east: stubs and configuration answer out
set core_outputs [get_ports {stub_word[*] stub_strobe cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core_outside -max 4.574 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# clk_bx to clk_core capture
# the capture registers load only on the core edge after each bx edge, through a clock gate enabled by the
# phase tracker, so the hold check of the data bits moves back two core cycles to the previous load. The
# toggle, valid and tag paths keep their single-cycle hold check.
set_multicycle_path -hold 2 -end -from [get_clocks clk_bx] -to [get_pins u_pair_capture.capture_word*/D]

# scan ports
set_input_delay {*}$core_outside -max 5.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4.574 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
# scan_en at 0 leaves the chains idle, so scan_out carries nothing in this mode. Its paths start at lockup latches that open on the falling edge, and are not timed.
set_false_path -to [get_ports {scan_out[*]}]

# resets
# rst_core_n reaches only its synchronizer here, which absorbs any arrival, so the release is bounded without a hold check.
# the bound is the partition's share of one core period, 8.316 ns = 3.0 ns at the top + 5.316 ns here.
set_max_delay 5.316 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_core_reset_sync.stage*]
# no hold check on the asynchronous rst_core_n
set_false_path -hold -from [get_ports rst_core_n] -to [get_cells u_core_reset_sync.stage*]
# rst_bx_n reaches only its synchronizer here. Its bound is the partition's share of one clk_bx period,
# 24.948 ns = 3.0 ns at the top + 21.948 ns here.
set_max_delay 21.948 -ignore_clock_latency -from [get_ports rst_bx_n] -to [get_cells u_bx_reset_sync.stage*]
# no hold check on the asynchronous rst_bx_n
set_false_path -hold -from [get_ports rst_bx_n] -to [get_cells u_bx_reset_sync.stage*]
