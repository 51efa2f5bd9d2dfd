set srams {RM_IHPSG13_1P_512x64_c2_bm_bist}
set hard_blocks [list cse_pair [expr {[info exists ::env(PAIR_VIEWS)] ? $::env(PAIR_VIEWS) : "build/cse_pair/views"}]]

# floorplan
set utilization 0.52
set aspect_ratio 4.4
set growth_allowance 1.15
# one row of margin keeps the rails off the die edge, where they would become supply pins
set core_margin 3.78
# North and south of the column the margin carries the scan nets between the partitions' edge pins
# and the strip (scan_out of the south partition, scan_in of the north one). A margin of one row
# overflowed by about 620 there (top_grt_04).
set column_margin 15.12
set macro_halo 10.0
set site_width 0.48
set row_height 3.78
set partition_master cse_pair
# the band holds a vdd and a vss topmetal1 strap, 2.2 um wide for the topvia2 cuts, and keeps
# them 5 um from the partitions' topmetal1 obstruction, which pdngen will not approach closer
set west_band 12.0
set partition_channel 20.16
# the top's logic and its wiring need 420 um beside the frame buffers. At 120 um global routing
# overflowed by 421,532, and at 320 um by 204,586 (top_place_07).
set strip_logic_min 420.0

# frame buffers stacked against the east edge of the strip at its north end, pins facing the top's
# logic to the west
set sram_orientation R270
set sram_facing west

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_size {0.3 0.6}
set west_pins {fe0_word* fe1_word* fe2_word* fe3_word* fe_fcmd*}
set partition_west_pin fe_word
set command_pins {fe_fcmd*}
set east_pins {ser_* clk_* rst_*}
set clock_pins {clk_core clk_bx clk_ring clk_scan}
set north_pins {scan_in* ring_* scan_out* scan_en scan_mode}
set strip_north_pins {ring_* scan_out* scan_en scan_mode}
set south_pins {}
set partition_scan_pin scan_in

# power grid
set supply_pin_layer TopMetal2
set rail_width 0.44
# a vdd and vss pair of topmetal1 straps stands in the west band and every 29.64 um in the strip
set topmetal1_width 2.2
set topmetal1_pitch 29.64
set topmetal1_offset 1.6
set topmetal1_spacing 1.64
set topmetal2_width 4.0
set topmetal2_pitch 75.6
set topmetal2_offset 20.0

# scan
set scan_chains 16
set scan_enable scan_en
set lockup_cell sg13g2_dllrq_1
set tie_high_cell {sg13g2_tiehi L_HI}
set synchronizer_first_stage {*stage1*}
# each chain runs through the partitions from the north, then north again through the top's own flops
set chain_source partition
set chain_head_pin scan_out
set chain_outputs {scan_out*}
set chain_direction north
set chain_end flop

# parasitics
# The kit's extraction is nominal; the corners carry the capacitance scales measured on the
# partition (pair_extraction_01). The estimates take the partition's wires, fitted net by net on the
# same layers (pair_extraction_01). The platform's placement estimate gives 16% less capacitance per
# um of net, and its Metal4 and Metal5 19% and 45% less; with it the top read -0.372 ns at global
# route and -2.267 ns routed (top_route_10). The top's own fit is not measured.
set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set layer_rc {
  Metal2 4.40e-4 1.678e-4
  Metal3 4.40e-4 1.826e-4
  Metal4 4.40e-4 2.049e-4
  Metal5 4.40e-4 1.548e-4
}
set via_resistance {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3}
set wire_rc {signal 1.42e-3 2.07e-4 clock 1.48e-3 1.69e-4}

# clock tree
# The top's registers are brought up to the partitions' registers (pin arrival plus the view's
# insertion delay, 3.147 ns at the slow corner in top_grt_11) but no later than this mean, so that
# with their spread they stay within the level's 3.0 ns and within 0.8 ns of the partitions'.
set top_register_latency 2.80

# placement
# With the merge and frame selection as slot crossbars, their select lines needed a density of
# 0.30 and fences at 0.14 and 0.15 (top_place_07, top_grt_08) and still did not route in detail.
# As compare-exchange networks they routed globally with an overflow of 7 at 0.55 and 0.45
# (top_grt_11).
set place_density 0.55
# Each frame-buffer SRAM output drives a buffer of its own outside the halo, level with the pin, as
# in the partition: left to repair, one data output took 66.02 fF against its 64 fF limit, with its
# only buffer about 250 um from the pin (top_final_16).
set macro_output_buffer sg13g2_buf_4
# The merge and the frame selection are fenced at global placement as blocks stacked across the
# strip under the frame buffers, since side by side their select lines overflowed the vertical
# layers (top_grt_03). A lane at the partitions' edge stays free for the stub input and
# configuration registers. The frame buffers' logic, the formatter and the output registers are
# fenced beside the buffers, and the fast-command decode at the channel mouth (top_grt_04 to 08).
# Each fence's utilization, pin density included, must stay under the placement density.
set fence_stack {u_select 0.45 u_merge 0.45}
set frame_fence {u_buffer u_formatter ser_data ser_strobe}
set command_fence u_fcmd
set fence_utilization 0.22
set fence_west_lane 50.0
set signal_layers Metal2-Metal5
# The router keeps a clock net that drives no register, the trunk's among them, to the clock layers,
# and takes the signal layers for the leaves
set clock_layers Metal4-Metal5

# repair
# macro inputs, the partitions' and the frame buffers', keep this much hold slack at global route, by
# delay cells beside their pins: the partitions' inputs lost up to 0.46 ns of hold from the tree to the
# routed extraction (top_final_10). The eco keeps the same margin.
set macro_hold_margin 0.3
set macro_hold_cell sg13g2_dlygate4sd1_1
# rounds of antenna diodes and detailed route after the route and after the eco
set antenna_rounds 3
# the kit's fanout limit of 8 binds clock nets, and the tree builder left a root at 32 (top_final_10)
set clock_fanout_limit 8

# global routing
set layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.0 Metal5 0.0}
