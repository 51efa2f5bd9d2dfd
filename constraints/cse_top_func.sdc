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

# clk_ring
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# clk_scan
# clk_scan is held low in this mode. The partitions' views keep it as a clock pin of their registers, so the
# constant says that it clocks nothing here.
set_case_analysis 0 [get_ports clk_scan]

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

# west: front-end words and fast command
set bx_outside [at_mean_arrival clk_bx]
set west_inputs [get_ports {fe0_word[*] fe1_word[*] fe2_word[*] fe3_word[*] fe_fcmd[*]}]
set_input_delay {*}$bx_outside -max 11.0 $west_inputs
set_input_delay {*}$bx_outside -min 0.0 $west_inputs

# east: serializer
set core_outside [at_mean_arrival clk_core]
set_output_delay {*}$core_outside -max 3.3 [get_ports {ser_data[*] ser_strobe}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {ser_data[*] ser_strobe}]

# north: register ring
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 50.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 50.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out[*]}]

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

# scan ports
set_input_delay {*}$core_outside -max 4.158 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4.574 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
# scan_en at 0 leaves the chains idle, so scan_out carries nothing in this mode and its paths are not timed.
set_false_path -to [get_ports {scan_out[*]}]

# scan links between unrelated clocks
# Where a chain passes between a clk_ring register and a clk_core or clk_bx register, the lockup latch at the end of
# the first domain drives the next register's scan data pin. scan_en at 0 leaves those links idle in this mode.
# They are bounded like the ring's other crossings, to one core period, without a hold check. Without a bound
# they were timed at the clocks' closest edges, 0.21 ns apart (top_final_10). The top's only latches are the
# lockup latches, which come with scan insertion, so a netlist from before it has none.
set ring_lockups [all_registers -level_sensitive -clock [get_clocks clk_ring]]
set core_lockups [all_registers -level_sensitive -clock [get_clocks {clk_core clk_bx}]]
if {[llength $ring_lockups]} {
  set_max_delay 8.316 -ignore_clock_latency -from $ring_lockups -to [get_clocks {clk_core clk_bx}]
  # no hold check on the idle links from clk_ring
  set_false_path -hold -from $ring_lockups -to [get_clocks {clk_core clk_bx}]
}
if {[llength $core_lockups]} {
  set_max_delay 8.316 -ignore_clock_latency -from $core_lockups -to [get_clocks clk_ring]
  # no hold check on the idle links into clk_ring
  set_false_path -hold -from $core_lockups -to [get_clocks clk_ring]
}

# resets
# rst_core_n reaches only the synchronizers of the top and of each partition here, so the release is bounded to one core period without a hold check.
# the partitions' views hold their share as the setup of their reset pins, 8.316 ns = 3.0 ns at the top + 5.316 ns in the partition.
set_max_delay 8.316 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on the asynchronous rst_core_n
set_false_path -hold -from [get_ports rst_core_n]
# rst_bx_n reaches only synchronizers here, so the release is bounded to one clk_bx period, 24.948 ns = 3.0 ns at the top + 21.948 ns in the partition.
set_max_delay 24.948 -ignore_clock_latency -from [get_ports rst_bx_n]
# no hold check on the asynchronous rst_bx_n
set_false_path -hold -from [get_ports rst_bx_n]
# rst_ring_n reaches only the ring-side synchronizer here, so the release is bounded to one clk_ring period.
set_max_delay 100.0 -ignore_clock_latency -from [get_ports rst_ring_n]
# no hold check on the asynchronous rst_ring_n
set_false_path -hold -from [get_ports rst_ring_n]
