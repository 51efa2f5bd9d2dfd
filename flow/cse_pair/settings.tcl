set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set hard_blocks {}

# floorplan
set utilization 0.52
set aspect_ratio 1.6
set growth_allowance 1.25
# The core stays that of the rtl freeze, whose outline is the partition's area goal. The entry
# registers' data-side select added about 1,600 cells after it.
set core_size {802.56 1285.20}
set core_margin 10.0
set macro_halo 10.0
set site_width 0.48
set row_height 3.78

# macro columns from west to east: master, which instance of it by name, orientation, pin edge,
# share of the free width west of the column
set macro_columns {
  {RM_IHPSG13_1P_256x64_c2_bm_bist 0 R90  east 0.12}
  {RM_IHPSG13_1P_256x64_c2_bm_bist 1 R270 west 0.48}
  {RM_IHPSG13_1P_256x48_c2_bm_bist 0 R90  east 0.0}
}

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_size {0.3 0.6}
set west_pins {fe_word*}
set west_span 0.6
set east_pins {stub_* cfg_* bx_resync clk_* rst_* scan_en scan_mode}
set clock_pins {clk_core clk_bx clk_scan}
set north_pins {scan_in*}
set south_pins {scan_out*}

# power grid
set supply_pin_layer TopMetal1
set rail_width 0.44
# metal5 straps lie over metal1 rails of their own net: vdd at one row height, vss two rows up
set metal5_width 1.6
set metal5_pitch 75.6
set metal5_offset 3.78
set metal5_spacing 2.18
# the straps cross the sram columns and must land at least once on every supply pin group there,
# and the narrowest group (vdd! of the 256x48) is 38.8 um wide
set topmetal1_width 2.2
set topmetal1_pitch 29.64
set topmetal1_offset 13.6

# scan
set scan_chains 16
set scan_enable scan_en
set lockup_cell sg13g2_dllrq_1
set tie_high_cell {sg13g2_tiehi L_HI}
set synchronizer_first_stage {*stage1*}
set chain_source port
set chain_inputs {scan_in*}
set chain_outputs {scan_out*}
set chain_direction south
set chain_end lockup

# parasitics
# The kit's extraction rules are nominal. Sign-off times the slow corner with 12% more capacitance
# and the fast corner with 12% less, both ground and coupling, and keeps the resistance.
# With the nominal extraction at both corners the flow read the routed partition's setup 0.335 ns
# better than sign-off (pair_extraction_01).
set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
# Estimated wires per layer, in kohm/um and pF/um at nominal capacitance, are fitted to the routed
# and extracted partition of pair_final_07. The wire resistance is that of the kit's rules, and each
# cut has the 20 ohm of the technology LEF, as in the extraction.
set layer_rc {
  Metal2 4.40e-4 1.678e-4
  Metal3 4.40e-4 1.826e-4
  Metal4 4.40e-4 2.049e-4
  Metal5 4.40e-4 1.548e-4
}
set via_resistance {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3}
# The placement estimate takes Steiner lengths, which the routed signal nets exceed by about 10%,
# and one cut at each pin, so these values are per um of Steiner tree, fitted on the nets of
# 100 um or more.
set wire_rc {signal 1.42e-3 2.07e-4 clock 1.48e-3 1.69e-4}

# placement
set place_density 0.62
# Each sram output drives a buffer of its own beside the pin, so that the long wire to its reader
# hangs on a cell. The placer then drew each reading register to its buffer, and the sg13g2_buf_4
# there drove one register at a median slew of 0.043 ns (0.270 ns at most) with 1.87 ns of setup
# slack or more at sign-off (pair_final_12), so the smallest buffer serves.
set macro_output_buffer sg13g2_buf_1
set input_diode sg13g2_antennanp
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# clock tree
# The tree builder took sg13g2_buf_16 for every buffer of the tree, and at the leaves, which drive
# eight sinks or fewer within 100 um, their slew was 0.045 ns on average against the 0.22 ns limit
# (616 buf_16 in the tree, 27,900 um2 or 7.1% of the cell area in pair_final_12). An sg13g2_buf_8 at every leaf
# kept the registers' mean arrival within 0.01 ns and their spread within 0.012 ns at the clock tree
# stage, with leaf slews up to 0.127 ns, and took 8,500 um2 off the cell area (pair_final_13).
set clock_leaf_buffer sg13g2_buf_8

# repair
# A nand2_1 drove a 715 um net from the row merge to the correlator with no buffer, since the kit's
# limits let it, and routed and extracted it reached 3.4 ns of slew and missed setup by 0.92 ns at
# sign-off (pair_route_06). The nets that timing repair leaves long get repeaters by length at the
# end of global routing, ahead of hold repair. From the clock tree on, a length of 400 um put
# chains of four or five repeaters on the row merge's wide nets, and the global-route estimate fell
# from -0.664 to -1.368 ns (pair_grt_07). At the end of global routing 400 um still took 741 nets
# and 1,003 buffers (-1.153 ns, hold -0.303 ns, pair_grt_08), so only the longest nets are taken.
set max_wire_length 800
set grt_setup_margin 0.05
# macro inputs keep this much hold slack at global route, by delay cells beside their pins
set macro_hold_margin 0.15
set macro_hold_cell sg13g2_dlygate4sd1_1
# rounds of antenna diodes and detailed route after the route and after the eco
set antenna_rounds 3

# global routing
# Metal2 carries the cells' pin access, and with 15% of it held back the detailed router was left
# with 10,000 metal2 shorts after two passes (pair_route_02), so half of it is held back. Metal4 and
# metal5 keep every track, since the vertical demand needs metal4 and metal5 is the only signal
# layer over the srams.
set layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.0 Metal5 0.0}
