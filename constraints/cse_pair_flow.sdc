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

# clk_scan
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# scan_mode and scan_en are left free here so that the flow repairs func and shift paths in one pass.
# the clock muxes pass either the functional clocks or clk_scan, never both, so the two sets are exclusive.
set_clock_groups -logically_exclusive -group {clk_core clk_bx} -group clk_scan

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# transitions
# The block is built to 1.2 ns on data nets and 0.22 ns on clock nets at the slow corner, so that
# repair buffers long nets before the tree, the extracted slews stay inside the library's 2.5 ns,
# and clock pins meet 150 ps at the typical corner (derived in the plan, section "Transitions").
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.22 [all_clocks]

# west: front-end word
set bx_outside [at_mean_arrival clk_bx]
set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$bx_outside -max 12.0 [get_ports {fe_word[*]}]
set_input_delay {*}$bx_outside -min 0.0 [get_ports {fe_word[*]}]
set_input_delay {*}$scan_outside -max 21.0 -add_delay [get_ports {fe_word[*]}]
set_input_delay {*}$scan_outside -min 0.0 -add_delay [get_ports {fe_word[*]}]

# east: resync from the top's command decoder
set_input_delay {*}$bx_outside -max 12.474 [get_ports bx_resync]
set_input_delay {*}$bx_outside -min 0.0 [get_ports bx_resync]
set_input_delay {*}$scan_outside -max 20.0 -add_delay [get_ports bx_resync]
set_input_delay {*}$scan_outside -min 0.0 -add_delay [get_ports bx_resync]

# east: configuration bus in
set core_outside [at_mean_arrival clk_core]
set cfg_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_outside -max 4.158 $cfg_inputs
set_input_delay {*}$core_outside -min 0.0 $cfg_inputs
set_input_delay {*}$scan_outside -max 20.0 -add_delay $cfg_inputs
set_input_delay {*}$scan_outside -min 0.0 -add_delay $cfg_inputs

# east: stubs and configuration answer out
set core_outputs [get_ports {stub_word[*] stub_strobe cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core_outside -max 4.574 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$scan_outside -max 20.0 -add_delay $core_outputs
set_output_delay {*}$scan_outside -min 0.0 -add_delay $core_outputs

# clk_bx to clk_core capture
# the capture registers load only on the core edge after each bx edge, through a clock gate enabled by the
# phase tracker, so the hold check of the data bits moves back two core cycles to the previous load. The
# toggle, valid and tag paths keep their single-cycle hold check.
set_multicycle_path -hold 2 -end -from [get_clocks clk_bx] -to [get_pins u_pair_capture.capture_word*/D]

# scan ports
set_input_delay {*}$scan_outside -max 25.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 15.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$scan_outside -max 20.0 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_en]
# scan_mode is static in every mode, so its paths to the clock muxes and reset bypasses are not timed.
set_false_path -from [get_ports scan_mode]

# resets
# each reset port is asynchronous and, with scan_mode free, reaches its synchronizer and through the bypass
# every reset pin of its domain. Its release is bounded without a hold check to the partition's share of one
# period of the domain's clock. The top keeps 3.0 ns for its port buffer and the wire to this pin:
#   rst_core_n  8.316 ns = 3.0 ns top + 5.316 ns here
#   rst_bx_n   24.948 ns = 3.0 ns top + 21.948 ns here
set_max_delay 5.316 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on the asynchronous rst_core_n
set_false_path -hold -from [get_ports rst_core_n]
# the release of rst_bx_n is bounded to its share of one clk_bx period
set_max_delay 21.948 -ignore_clock_latency -from [get_ports rst_bx_n]
# no hold check on the asynchronous rst_bx_n
set_false_path -hold -from [get_ports rst_bx_n]

# lockup latches
# each chain ends on a lockup latch clocked by the inverse of its last register's clock: the register launches
# on the rising edge and the latch opens on the falling edge, so the latch never borrows. Without this bound,
# write_timing_model takes the whole borrow window into the views' arcs to scan_out from the functional
# clocks (14.4 ns from clk_bx for 2.9, pair_final_09), and the top times its scan links against that.
# The latches come with scan insertion, so the netlist ahead of it has none.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_time_borrow 0 $lockup_latches
}
