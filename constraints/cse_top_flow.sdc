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

# clk_ring
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# clk_scan
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# scan_mode and scan_en are left free here so that the flow repairs func and shift paths in one pass.
# the clock muxes pass either the functional clocks or clk_scan, never both, so the two sets are exclusive.
set_clock_groups -logically_exclusive -group {clk_core clk_bx clk_ring} -group clk_scan

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# transitions
# Both levels are built to 1.2 ns on data nets and 0.22 ns on clock nets at the slow corner (the plan,
# section "Transitions"). Held only to the library's 2.5 ns, the strip's long nets reached 3.49 ns
# once routed and extracted (top_final_10).
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.22 [all_clocks]

# west: front-end words and fast command
set bx_outside [at_mean_arrival clk_bx]
set scan_outside [at_mean_arrival clk_scan]
set west_inputs [get_ports {fe0_word[*] fe1_word[*] fe2_word[*] fe3_word[*] fe_fcmd[*]}]
set_input_delay {*}$bx_outside -max 11.0 $west_inputs
set_input_delay {*}$bx_outside -min 0.0 $west_inputs
set_input_delay {*}$scan_outside -max 20.0 -add_delay $west_inputs
set_input_delay {*}$scan_outside -min 0.0 -add_delay $west_inputs

# east: serializer
set core_outside [at_mean_arrival clk_core]
set east_outputs [get_ports {ser_data[*] ser_strobe}]
set_output_delay {*}$core_outside -max 3.3 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs
set_output_delay {*}$scan_outside -max 20.0 -add_delay $east_outputs
set_output_delay {*}$scan_outside -min 0.0 -add_delay $east_outputs

# north: register ring
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 50.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in[*]}]
set_input_delay {*}$scan_outside -max 20.0 -add_delay [get_ports {ring_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 -add_delay [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 50.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out[*]}]
set_output_delay {*}$scan_outside -max 20.0 -add_delay [get_ports {ring_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 -add_delay [get_ports {ring_out[*]}]

# clk_ring and clk_core handshake
set ring_request [get_cells {u_ring.ring_req* u_ring.req_write* u_ring.req_target* u_ring.req_address* u_ring.req_wdata*}]
set core_answer [get_cells {u_ring.core_ack* u_ring.answer_status* u_ring.answer_data*}]
# the ring request passes a two-flop synchronizer and its write flag, target, address and data are held while it is high, so these paths are bounded to one core period.
set_max_delay 8.316 -ignore_clock_latency -from $ring_request -to [get_clocks clk_core]
# no hold check on the ring request and its held fields
set_false_path -hold -from $ring_request -to [get_clocks clk_core]
# the core acknowledge passes a two-flop synchronizer and the answer is held while it is high, so these paths are bounded to one ring period.
set_max_delay 100.0 -ignore_clock_latency -from $core_answer -to [get_clocks clk_ring]
# no hold check on the acknowledge and the held answer
set_false_path -hold -from $core_answer -to [get_clocks clk_ring]
# ring_req also clears at once while the core domain is in reset with the ring domain. The core reset's release
# reaches it either while the ring reset holds ring_req at 0, when releasing the clear changes nothing, or while
# the ring domain runs, when the ring reset already holds the clear off. So this path is bounded like the
# handshake, to one ring period, without a hold check.
set core_reset_flops [get_cells u_core_reset_sync.stage2*]
set_max_delay 100.0 -ignore_clock_latency -from $core_reset_flops -to [get_cells u_ring.ring_req*]
# no hold check on the release of the clear
set_false_path -hold -from $core_reset_flops -to [get_cells u_ring.ring_req*]

# configuration bus to the partitions
# the ring controller loads cfg_write, cfg_addr and cfg_wdata of a partition a cycle before it raises that
# partition's cfg_valid, and holds them until its next request to it, so these paths have two core cycles.
# these registers drive nothing but the partitions' pins.
set cfg_fields [get_cells {u_ring.cfg_write* u_ring.cfg_addr* u_ring.cfg_wdata*}]
set_multicycle_path -setup 2 -from $cfg_fields
# the hold check stays at the launching edge
set_multicycle_path -hold 1 -from $cfg_fields

# north: scan ports
set_input_delay {*}$scan_outside -max 20.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]
# scan_mode is static in every mode, so its paths to the clock muxes and reset bypasses are not timed.
set_false_path -from [get_ports scan_mode]

# scan shift paths
# a chain's scan data pins and the partitions' scan inputs only carry data while shifting on clk_scan,
# so their setup check against the functional clocks is cut. Their hold checks stay under every clock,
# so hold repair still covers shift, and setup in shift is timed by clk_scan.
set scan_data [get_pins -quiet {*/SCD scan_lockup_*/D u_pair*/scan_in[*]}]
set_false_path -setup -from [get_clocks {clk_core clk_bx clk_ring}] -to $scan_data

# resets
# each reset port is asynchronous and, with scan_mode free, reaches its synchronizers and through the bypass
# every reset pin of its domain. Its release is bounded to one period of the domain's clock without a hold check.
# The partitions' views hold their own share of that bound as the setup of their reset pins, and the top keeps
# the rest for the port buffer and the wire to each partition's east edge:
#   rst_core_n  8.316 ns = 3.0 ns top + 5.316 ns partition
#   rst_bx_n   24.948 ns = 3.0 ns top + 21.948 ns partition
# the views check those pins against clk_core and clk_bx, and a pin with a setup check counts as constrained
# only with a clocked arrival, so each port takes its clock with no delay and the bound below overrides it.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_bx [get_ports rst_bx_n]
set_max_delay 8.316 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on the asynchronous rst_core_n
set_false_path -hold -from [get_ports rst_core_n]
# the release of rst_bx_n is bounded to one clk_bx period
set_max_delay 24.948 -ignore_clock_latency -from [get_ports rst_bx_n]
# no hold check on the asynchronous rst_bx_n
set_false_path -hold -from [get_ports rst_bx_n]
# the release of rst_ring_n is bounded to one clk_ring period
set_max_delay 100.0 -ignore_clock_latency -from [get_ports rst_ring_n]
# no hold check on the asynchronous rst_ring_n
set_false_path -hold -from [get_ports rst_ring_n]
