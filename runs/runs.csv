run,level,stage,clock,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,utilization_pct,note
pair_place_01,cse_pair,detailed placement,clk_core,-4.120,-2188.3,-0.441,n/a,n/a,,,"repair_design only, SRAM supplies found open by check_floorplan"
pair_place_02,cse_pair,detailed placement,clk_core,-0.445,-12.8,-0.434,n/a,n/a,344377,49.6,"timing repair at placement, SRAM grid and register names fixed, merge band share 0.46"
pair_place_03,cse_pair,detailed placement,clk_core,-0.239,-23.9,-0.451,n/a,n/a,345890,49.8,merge band share 0.38 for a wider east band
pair_place_04,cse_pair,detailed placement,clk_core,-0.353,-33.9,-0.451,n/a,n/a,,,fe_word pins spread evenly over the middle 60% of the west edge
pair_place_05,cse_pair,detailed placement,clk_core,-0.098,-2.3,-0.448,n/a,n/a,316373,49.5,new partition RTL revision with 17213 logic cells and 2360 flops
pair_place_06,cse_pair,detailed placement,clk_core,-0.403,-7.8,-0.481,n/a,n/a,318458,49.8,a buffer at every port before global placement (137 inputs and 114 outputs)
top_place_01,cse_top,detailed placement,clk_core,-6.632,-5361.0,-8.011,n/a,n/a,528130,,"on placed partition views, so an estimate, worst path inside stub_merge, stopped by check_floorplan at global placement and continued by hand"
top_place_02,cse_top,detailed placement,clk_core,-7.043,-5757.1,-7.968,n/a,n/a,531703,,"port buffers and balanced top chains, on placed partition views, so an estimate"
top_place_03,cse_top,global placement,clk_core,,,,n/a,n/a,,,"rank-based merges with the kept list merged in one cycle, stopped by hand in detailed placement at -16.96 ns before timing repair (u_select.kept)"
top_place_04,cse_top,detailed placement,clk_core,-3.625,-141.1,-7.974,n/a,n/a,,,"comparisons of frame_select registered, worst path u_select.kept, on placed partition views, so an estimate"
top_place_05,cse_top,detailed placement,clk_core,-1.178,-4.9,-7.977,n/a,n/a,496200,,"stubs captured in the merge's first stage, cfg fields on two cycles, worst four paths end at the partitions' cfg_valid, on placed partition views, so an estimate"
pair_cts_01,cse_pair,clock tree,clk_core,-0.038,-0.039,0.042,n/a,n/a,348802,,"placement parasitics; 117 hold buffers (1,911 um2); SRAM advance 0.27 ns; nine bx root buffers"
pair_grt_01,cse_pair,global route,clk_core,-1.774,-31.96,0.030,27730,n/a,353460,,"overflow in the merge band (label merge of lane 0); tree NDR removed; antenna repair moved to routing"
top_place_06,cse_top,detailed placement (timing only),clk_core,-0.093,-0.632,,n/a,n/a,496200,,"run 05 database timed on partition views from the clock-tree database pair_cts_01, an estimate"
pair_place_07,cse_pair,detailed placement,clk_core,-0.126,-5.9,,n/a,n/a,331309,49.9,"offset and module position summed ahead of the window lookup; run at commit 257bdad had -0.439"
pair_route_01,cse_pair,detailed route (passes 0 and 1),clk_core,-3.471,-381.7,0.015,27730,18100,353460,,"signoff timing on the routed partition; 83,480 then 75,688 router markers in the passes; signoff routing counts 18,100; 134 antenna nets"
pair_grt_02,cse_pair,global route (short route of placements),clk_core,-1.322,-318.7,,1451,n/a,,,"outline growth 1.25; rails joined to metal5 straps along the whole overlap closed metal2 and metal4 (23,743 before the grid fix); unrepaired placement"
pair_grt_03,cse_pair,global route (short route of placement),clk_core,-0.984,-346.4,,154,n/a,,,"macro pins stood in for during global placement; unrepaired placement"
pair_place_08,cse_pair,detailed placement,clk_core,-0.170,-4.1,,n/a,n/a,325705,45.1,"new grid, outline growth 1.25 (core 802.56 x 1285.20 um), macro pin stand-ins"
pair_cts_02,cse_pair,clock tree,clk_core,-0.535,-30.2,0.041,n/a,n/a,361280,50.0,"313 hold buffers (5,106 um2); registers 1.732 to 2.178 ns slow; a 14-buffer rebuffer chain on the worst path"
pair_grt_04,cse_pair,global route,clk_core,-0.417,-32.5,0.029,316,n/a,364956,50.5,"worst path a clock gate's enable in row_merge lane 1; overflow over the ping SRAM"
pair_route_02,cse_pair,detailed route (stopped after pass 1),clk_core,,,,316,17153,,,"metal2 shorts 10,284 and spacing 5,166; global route held back 15% of metal2"
pair_grt_05,cse_pair,global route,clk_core,-0.823,-140.7,0.036,724,n/a,,,"half of metal2 and 35% of metal3 held back; worst path row_merge lane 1 segment_word to entry_box"
pair_route_03,cse_pair,detailed route,clk_core,,,,724,0,,,"0 markers after 9 passes, then 150 antenna diodes and 15 more passes to 0; 3 antenna nets left; 1,419 s at 8 threads"
top_grt_01,cse_top,global route,clk_core,-1.282,-12.0,-0.274,421532,n/a,578059,,"views of the first routed partition; 120 um of strip logic beside the frame buffers; detailed route stopped at 20% of pass 0 after 40 minutes"
top_place_07,cse_top,global placement (short route of placements),clk_core,-1.011,-7.8,,82768,n/a,,,"views from pair_cts_02; strip logic 420 um, density 0.30, die 1,474 um wide; 204,586 at 320 um and 0.62"
pair_eco_01,cse_pair,eco and final (sign-off),clk_core,-3.529,-615.5,-0.047,n/a,0,369581,51.1,"sign-off extraction; eco routed every net again; 185 new or resized cells; DRC 24 via markers at two places; LVS clean; 47 antenna nets"
top_cts_01,cse_top,clock tree,clk_core,-0.760,-1.9,0.040,n/a,n/a,555257,,"views from pair_cts_02; 1,481 hold buffers (4.4%); top registers 3.011 to 3.882 ns slow against partition pins 1.320 to 1.666 ns"
top_grt_02,cse_top,global route,clk_core,-2.490,-51.5,-0.730,92609,n/a,580909,,"2,350 hold buffers (6.6%); overflow vertical between u_pair1 and u_pair2"
top_route_01,cse_top,detailed route (pass 0) and final (sign-off),clk_core,-10.607,,-0.234,92609,36740,595802,19.0,"one routing pass, 272,003 router markers; sign-off counts 36,740 violations and 90,321 shorts; die 1474.08 x 5299.56 um"
pair_route_04,cse_pair,detailed route,clk_core,-0.398,-32.8,0.016,723,0,,,"wire capacitance scaled 1.15, global-route setup margin 0.3 (estimate -1.066); extraction read back from spef; 292 hold buffers at the tree"
pair_eco_02,cse_pair,eco (all wires from incremental guides),clk_core,-1.697,-89.8,0.041,n/a,0,,,"repair on the extracted wires -0.398 -> -0.160 by resizing only (RSZ-0075); the reroute lost 1.5 ns"
pair_eco_03,cse_pair,eco trial (changed nets rerouted alone),clk_core,,,,n/a,333514,,,"kept wires to off-grid sram pins read as diagonal (DRT-1010); stopped"
pair_eco_04,cse_pair,eco trial (new global route),clk_core,-0.544,-78.5,0.011,n/a,0,,,"62 antenna nets before the antenna stage; not signed off"
top_grt_03,cse_top,global route,clk_core,-0.332,-2.6,-0.154,9738,n/a,,,"frame buffers at the strip's north end, merge and selection over the whole strip width at mid-height; 92,609 before"
pair_route_05,cse_pair,detailed route,clk_core,-0.207,-0.4,-0.002,636,0,,,"delay buffers after the core clock mux cut to balance ungated and gated registers (spread 0.472 -> 0.299 ns); 24 stacked buffers removed at global route (estimate -0.664)"
pair_eco_05,cse_pair,eco (all wires from a new global route),clk_core,-0.625,,-0.016,n/a,0,,,"repair to +0.031 / +0.051 before routing; the reroute lost it, so the eco stage kept the routed database"
pair_route_06,cse_pair,detailed route and eco,clk_core,-0.207,-0.4,-0.002,636,0,,,"sizing round at global route without buffer removal, repair_design after hold repair: same routed database as pair_route_05; eco again lost (-0.625), routed database kept"
+top_grt_04,cse_top,global route,clk_core,-0.826,-2.2,-0.118,2163,n/a,533791,,"merge and frame selection fenced as stacked blocks across the strip at global placement; frame-buffer logic pushed south of the stack, partition-edge scan routes and fast-command decode over the partitions"
+top_grt_05,cse_top,global route,clk_core,-2.002,-31.3,-0.066,2291,n/a,532093,,"frame-buffer logic and formatter fenced beside the buffers, fast-command decode at the channel mouth, four-row margins at the column ends; selection fence overflows, output registers left at the east ports"
+top_grt_06,cse_top,global route,clk_core,-0.222,-0.75,-0.037,531,n/a,533276,,"selection fence at utilization 0.17, output registers in the frame fence, west-band port buffers held at their ports during global placement"
+top_route_07,cse_top,detailed route (stopped after pass 2),clk_core,,,,531,35422,,,"on top_grt_06; 50,200 / 38,203 / 35,422 violations after passes 0 to 2, mostly Metal2 shorts; stopped, no routed database"
+top_grt_08,cse_top,global route,clk_core,-0.451,-1.7,-0.016,102,n/a,540385,,"selection and merge fences at utilization 0.14 and 0.15 after the router markers of top_route_07; not routed"
pair_final_06,cse_pair,final (sign-off),clk_core,-0.916,-36.5,-0.002,n/a,0,367822,,"routed database of pair_route_06; kit DRC clean, no antenna net, LVS clean; 25 slew and 13 capacitance pins over at the slow corner on unbuffered long nets"
pair_grt_07,cse_pair,global route (route stopped),clk_core,-1.368,-200.2,-0.033,1262,n/a,374251,,"nets over 400 um buffered by length from the clock tree on (672 buffers at the tree, tree setup -0.100); chains of four or five repeaters on the row merge's wide nets; stopped at routing"
pair_grt_08,cse_pair,global route (route stopped),clk_core,-1.153,-220.1,-0.303,636,n/a,,,"repeaters by length (400 um) only after the global-route timing and hold repair: 1,003 buffers on 742 nets; stopped at routing"
top_route_09,cse_top,detailed route (pass 0 only),clk_core,,,,102,46911,,,"on top_grt_08, one router pass by hand; 50,200 on top_grt_06; selection cells still packed at the placement density of 0.30 at y 2,750 to 3,250 um, where the markers are densest"
top_grt_10,cse_top,global route and router pass 0,clk_core,-0.629,-6.7,-0.006,4661,39813,541923,,"placement density 0.27 (0.24 and 0.25 diverged in global placement), half of Metal2 held back; router pass 0 by hand 39,813 against 46,911, Metal4 shorts up from 6,045 to 10,911; not routed further"
pair_route_07,cse_pair,detailed route and eco,clk_core,-0.231,-0.3,-0.055,636,0,,,"repeaters on nets over 800 um after global-route setup repair (156 buffers, estimate -0.794); eco reroute -0.443 / -0.030, routed database kept"
pair_final_07,cse_pair,final (sign-off),clk_core,-0.573,-31.7,-0.051,n/a,0,371500,,"routed database of pair_route_07; DRC and LVS clean, no antenna net; 14 slew and 2 capacitance pins over; hold misses at every corner on one SRAM data pin"
pair_eco_06,cse_pair,eco on pair_route_07 (incremental),clk_core,-0.374,-17.5,0.050,n/a,0,,,"only the 946 nets whose pins changed routed again, every other wire kept; SRAM inputs given delay cells to 0.15 ns; routed -0.566 / -0.051 on the scaled extraction; eco kept"
pair_place_09,cse_pair,detailed placement,clk_core,-2.571,-303.4,-0.696,n/a,n/a,,,"lanes fenced side by side at 70%, entry registers chosen on the data side, wires fitted to sign-off; 40 buffers in a row from placement repair (4.2 ns)"
pair_place_10,cse_pair,detailed placement,clk_core,-0.736,-99.6,-0.696,n/a,n/a,,,"as pair_place_09 with stacked buffers taken out after setup repair (84)"
pair_cts_03,cse_pair,clock tree (stopped),clk_core,-15.626,-2567.9,0.042,n/a,n/a,410604,,"lane fences at 70% overfilled the channel: legalization moved cells up to 229 um, merge nets of 0.1 to 0.2 pF; stopped"
pair_grt_09,cse_pair,global route (stopped),clk_core,-1.934,,0.041,4781,n/a,397228,,"lanes fenced stacked at 55%: placement -0.602, tree -0.972; channel density 0.82 over the SRAM height, cells pushed across the ping SRAM; stopped in repair"
pair_place_11,cse_pair,detailed placement,clk_core,-0.234,-34.4,-0.699,n/a,n/a,,,"lanes unfenced in the channel widened from 147 to 185 um; SRAM outputs buffered at their pins; scan inputs with port buffers; 1.2 ns data and 0.22 ns clock transition limits"
pair_cts_04,cse_pair,clock tree,clk_core,-0.252,-4.6,0.041,n/a,n/a,389590,,"registers 1.895 to 2.149 ns slow (mean 2.014); 180 hold buffers"
pair_grt_10,cse_pair,global route,clk_core,-1.085,-161.5,0.031,1097,n/a,,,"-0.421 after the first repair, -0.789 after 73 stacked buffers were taken out, then repeaters, hold repair and 72 delay cells at SRAM inputs"
top_grt_11,cse_top,global route,clk_core,-1.761,-148.6,0.027,7,n/a,,,"merge and selection as compare-exchange networks (20,549 logic cells), fences at 0.45, density 0.55, on pair_final_07 views; placement -3.679 on the four-level merge stage"
pair_route_08,cse_pair,detailed route and eco,clk_core,-0.371,-17.5,0.050,1097,0,,,"from pair_grt_10: routed -0.591 / -0.005 on the scaled extraction (sign-off's), eco rerouted 996 nets and added 25 SRAM delay cells, eco kept"
pair_final_08,cse_pair,final (sign-off),clk_core,-0.371,-18.5,0.057,n/a,0,408445,,"grid and IR failed on 352 supply pins of the SRAM output buffers, which global_connect passed over as dont_touch"
pair_final_09,cse_pair,final (sign-off),clk_core,-0.371,-18.5,0.057,n/a,0,408445,56.5,"27 checks pass; setup the only miss; hold, slew, capacitance, DRC, LVS, antenna, grid and IR met; utilization over 52%"
top_grt_12,cse_top,global route,clk_core,-0.372,-0.7,-0.110,22,n/a,,,"compare-exchange networks decided a cycle ahead (20,295 logic cells), top registers capped at 2.80 ns: 2.360 to 3.370 ns slow"
top_route_10,cse_top,detailed route,clk_core,-2.267,-86.8,-0.091,22,0,480789,15.4,"first complete route: markers 20,888 to 0 in 8 passes, antenna round 3,809 to 0; 32 minutes"
top_final_10,cse_top,final (sign-off),clk_core,-11.269,-288.5,-0.365,n/a,0,,,"on pair_final_09 views: routing, grid, IR, crossings, clocks, equivalence, gate-level pass; setup on func scan paths, 70 slew and 69 capacitance pins, 5 antenna nets, LVS at the frame buffers' edge open"
pair_views_10,cse_pair,views of pair_final_09,clk_core,,,,n/a,n/a,,,"written again one corner a session with the lockup latches bounded to no borrow: scan_out arcs from clk_bx 14.38 to 2.94 ns; the top's pair-to-pair scan links from -3.248 to +8.771 ns on top_route_10"
top_grt_13,cse_top,global route,clk_core,0.006,0.0,0.008,2,n/a,507989,,"1.2 ns transitions, fitted wires, 1,245 delay cells at macro inputs, 12 clock buffers for nets over fanout 8, rows cut at the frame buffers' halo; trunk sg13g2_buf_8 every 400 um, partition pins 1.428 to 1.799 ns (tree)"
top_route_13,cse_top,detailed route,clk_core,0.233,0.0,-0.018,2,0,,,"flow extraction; stopped in its eco once top_route_14 had routed with more slack and a shorter trunk"
top_grt_14,cse_top,global route,clk_core,0.014,0.0,0.013,2,n/a,497233,,"as top_grt_13 with an sg13g2_buf_16 every 800 um on the trunk: partition pins 1.076 to 1.420 ns (tree), 530 delay cells at macro inputs"
top_route_14,cse_top,detailed route and eco,clk_core,0.365,0.0,0.052,2,0,,,"routed +0.386 / -0.006 (flow extraction, 0 markers); eco 419 delay cells at macro inputs, 914 nets routed again, kept; antenna rounds 4, 2, 1, then the scan_in[4] port buffer resized"
top_final_14,cse_top,final (sign-off),clk_core,0.365,0.0,0.052,n/a,11264,511312,16.3,"26 checks pass: slack, electrical, antenna, routing, grid, IR, crossings, clocks, exceptions, equivalence, gate-level, bench; LVS open only inside cse_pair; mutants 24 of 30; DRC markers all of the Metal1 pin grid rule inside the kit's SRAMs within the partitions"
pair_final_10,cse_pair,final (sign-off),clk_core,-0.371,-18.5,0.057,n/a,0,408445,56.5,"built again by make (flow of 0c4aa0f, with the landing commit's eco and antenna stages): layout views equal to pair_final_09's; setup the only miss"
pair_merge_11a,cse_pair,clock tree,clk_core,0.001,0.0,0.041,n/a,n/a,,,"e343ac5, overlap hits registered a cycle ahead: placement -0.126 ns; the worst path moved to the box chain after the step select; stopped in global route for the box tree"
pair_merge_11b,cse_pair,detailed placement,clk_core,-0.150,-8.8,,n/a,n/a,,,"f457b77, box tree: the current run's valid bit reached the tree at 3.4 ns through the step select's fanout; stopped in the clock tree stage"
pair_final_11,cse_pair,final (sign-off),clk_core,0.079,0.0,0.030,948,0,391976,,"0486427, selects from registered hits of taken runs: clock tree +0.003, global route -0.158, routed +0.079 / +0.025 with the eco keeping it; SIGNOFF PASS, 29 checks"
top_final_15,cse_top,final (sign-off),clk_core,0.365,0.0,0.010,n/a,0,511312,16.3,"top_final_14's layout streamed again with pair_final_11's GDS and timed on its views: SIGNOFF OPEN, 29 checks pass, mutants open; DRC and LVS pass with the partition's cell taken from its passing run; not what make builds, since the top was placed on pair_final_10's views"
top_final_16,cse_top,final (sign-off),clk_core,0.249,0.0,0.051,8,0,517451,,"make top-final on pair_final_11's views with the delay chains legalized in every round (743fe19): routed +0.338 / -0.028, eco +0.249 / +0.051 kept, three antenna rounds; 28 checks pass; one SRAM output at 66.02 fF against 64 and mutants 24 of 30 open; clk_ring insertion 2.948 ns, crossing 0.423 ns"
pair_clean_01,cse_pair,final (sign-off),clk_core,0.026,0.0,0.028,n/a,0,391950,,"make signoff from a fresh clone of dde9f00, whose partition files are those of pair_final_11: the synthesis named 272 alias buffers in another order, routed +0.026 / +0.022; SIGNOFF FAIL on the record only (5150 excepted endpoints against 5146); stopped after the partition's sign-off"
top_final_17,cse_top,final (timing and electrical),clk_core,0.209,0.0,0.051,8,n/a,,,"dde9f00 on pair_final_11's views, each frame-buffer SRAM output buffered at its pin: routed +0.279 / -0.032, eco +0.209 / +0.051 kept, no marker; sign-off timing and electrical only: the worst SRAM output 9.06 fF against 64 fF"
pair_final_12,cse_pair,final (sign-off),clk_core,0.102,0.0,0.025,n/a,0,392074,,"37bcc2b, synthesis sorted after splitnets: routed +0.108 / +0.010, kept by the eco; a second checkout at another path built the same netlist and final DEF byte for byte; SIGNOFF PASS, 29 checks, recorded"
top_final_18,cse_top,final (sign-off),clk_core,0.189,0.0,0.051,5,0,517990,,"37bcc2b on pair_final_12's views, SRAM outputs buffered at their pins and the synthesis sorted: routed +0.245 / -0.028, eco +0.189 / +0.051 kept, three antenna rounds; SIGNOFF OPEN, 29 checks pass, mutants 24 of 30 open; worst SRAM output 9.08 fF; crossing 0.367 ns"
pair_clean_02,cse_pair,final (sign-off),clk_core,0.102,0.0,0.025,n/a,0,392074,,"make signoff-pair from a fresh clone of 475f828: netlist, final DEF and views byte-identical to pair_final_12; SIGNOFF PASS, 30 checks with the record of figures"
release_1_0_pair,cse_pair,final (sign-off and release),clk_core,0.102,0.0,0.025,n/a,0,392074,,"make signoff from a fresh clone of 046ef9f, the release commit: databases, DEF, netlists and views byte-identical to pair_final_12, the GDS apart from its time stamps; SIGNOFF PASS with 30 checks and the record of figures; signoff run --release SIGNOFF PASS"
release_1_0_top,cse_top,final (sign-off and release),clk_core,0.189,0.0,0.051,5,0,517990,,"the same clone: byte-identical to top_final_18 apart from the GDS time stamps; SIGNOFF OPEN, 30 checks pass, mutants 24 of 30 open; signoff run --release SIGNOFF FAIL on the mutants; make signoff 3 steps passed, 2 failed (the top's sign-off, the measurements' listed misses)"
top_final_19,cse_top,final (sign-off),clk_core,0.189,0.0,0.051,5,0,520372,,"16301e2: top_final_18 with a diode on each of the 438 partition input nets that delay cells had left without one; SIGNOFF OPEN, 29 checks pass, mutants 24 of 30 open, figures recorded; the kit's antenna deck with diodes on each step's layers finds 2 nets over 200 (up to 380) against 6 (up to 670) in top_final_18"
pair_cts_05,cse_pair,clock tree (trial),clk_core,0.002,0.0,0.040,n/a,n/a,378437,52.37,"pair_final_12's placement, sink buffer sg13g2_buf_4: 205 buf_4 leaves, 418 buf_16 left; clk_core registers 2.024 ns mean slow (+0.118), 2.166 at most, spread 0.341; 189 hold buffers"
pair_cts_06,cse_pair,clock tree (trial),clk_core,0.001,0.0,0.040,n/a,n/a,379886,52.57,"pair_final_12's placement, sink buffer sg13g2_buf_8: 221 buf_8 leaves, 190 buf_16 leaves left behind the clock gates; registers 1.909 ns mean slow (+0.003), spread 0.287; 177 hold buffers"
pair_cts_07,cse_pair,clock tree (trial),clk_core,0.001,0.0,0.040,n/a,n/a,379698,52.55,"pair_final_12's placement, buffer list buf_8 and buf_16 with sink buffer buf_8: the characterization kept buf_16 on the trunks, as pair_cts_06"
pair_cts_08,cse_pair,clock tree (trial),clk_core,0.006,0.0,0.040,n/a,n/a,377981,52.31,"pair_final_12's placement, every tree buffer sg13g2_buf_8 but the root: registers 2.061 ns mean slow (+0.155), 2.219 at most, spread 0.379; 198 hold buffers"
pair_cts_09,cse_pair,clock tree (trial),clk_core,0.009,0.0,0.041,n/a,n/a,375764,52.00,"pair_final_12's placement, sink buffer buf_8 and the 185 other leaves resized to buf_8: registers 1.912 ns mean slow (+0.006), 2.047 at most, spread 0.302; 175 hold buffers; taken"
pair_cts_10,cse_pair,clock tree (stopped),clk_core,,,,n/a,n/a,,,"diodes beside all 156 inputs at placement: the tree builder's latency balance crashed (signal 11 in cts::LatencyBalancer::buildGraph) on the diode of clk_bx; diodes moved to global routing"
pair_final_13,cse_pair,clock tree,clk_core,0.008,0.0,0.041,n/a,n/a,374487,51.82,"leaf buffers sg13g2_buf_8, SRAM output buffers sg13g2_buf_1: registers 1.912 ns mean slow, spread 0.302; 175 hold buffers (2,858 um2)"
pair_final_13,cse_pair,global route,clk_core,-0.087,-0.490,0.027,967,n/a,382530,52.94,"156 input diodes beside their pins (849 um2); pair_final_12 read -0.158 / +0.030 at 54.14%"
pair_final_13,cse_pair,final (sign-off),clk_core,0.159,0.0,0.049,n/a,0,384803,53.25,"867cf3e: routed -1.041 / +0.018 on one net into u_bend_correlator.sum_column[15], eco +0.162 / +0.049 kept with 28 SRAM delay cells and 58 hold buffers; 156 input diodes, LEF with antenna areas; SIGNOFF PASS, 30 checks, recorded"
top_cts_20,cse_top,global route (trial),clk_core,0.014,0.0,0.019,0,n/a,540929,,"top_final_19's placement: gates split to 8 registers, ungated registers in groups of 8, balanced trunk under the double-width rule; clk_core registers 2.502 to 3.164 ns slow at global route (0.662), late tail the formatter and two lockup latches"
top_cts_21,cse_top,global route (trial),clk_core,,,,0,n/a,,,"a band of the top's sinks at each of the trunk's four branch ends: the middle bands came 0.46 ns late over the trunk's detour; clk_core registers 2.159 to 3.158 ns at global route"
top_cts_22,cse_top,clock tree (trial),clk_core,-0.001,-0.001,0.040,n/a,n/a,543627,,"middle from the root, far bands from the trunk at u_pair0 and u_pair3: 2.461 to 3.087 ns at the tree's estimate, 2.169 to 3.200 ns at global route"
top_balance_22a,cse_top,global route (stopped),clk_core,,,,n/a,n/a,,,"band chains set again on global-route parasitics in the global-route session: 2.280 to 2.997 ns, then repair_design stopped with EST-0104 after the buffers taken out"
top_balance_22b,cse_top,global route (trial),clk_core,0.001,0.0,0.033,0,n/a,562384,,"balance as a stage of its own, leaves delayed to 0.30 ns of the band's latest: registers 2.408 to 2.797 ns after repair, SRAM clock pins 0.35 ns ahead; hold buffers 3.99%"
top_balance_22c,cse_top,balance (trial),clk_core,,,,n/a,n/a,,,"SRAM pins held to 0.40 ns of the latest register: the rule missed, since the band chains moved after it; registers 2.353 to 2.779 ns, SRAMs 2.278 ns"
top_final_20,cse_top,balance,clk_core,,,,n/a,n/a,,,"da8a33e on pair_final_13's views: clk_core registers 2.548 to 2.929 ns slow at global route after the balance (0.381), SRAM clock pins 2.761 to 2.769 ns, 0.03 ns after the registers' mean; 1,223 leaf stages"
top_final_20,cse_top,global route,clk_core,0.013,0.0,0.011,0,n/a,562840,,"hold buffers 1,461 (3.96%)"
top_final_20,cse_top,detailed route (stopped),clk_core,0.112,0.0,-0.024,0,0,,,"eco +0.020 / -0.005 kept, hold at SRAM data inputs; the antenna stage put diodes on two trunk nets and its route left them open under the trunk's rule (DRT-0206), so the run stopped there"
top_final_21,cse_top,global route,clk_core,-0.014,-0.014,0.039,0,n/a,561990,,"bc3af65: trunk gates with diodes (500 at partition outputs and trunk gates), SRAM advance set after the bands: SRAMs 0.21 and 0.12 ns ahead; hold buffers 1,407 (3.82%)"
top_final_21,cse_top,final (sign-off),clk_core,0.278,0.0,0.022,0,0,566301,,"routed +0.278 / +0.022, eco kept the routed database, antenna stage added no diode; sign-off 29 passed, mutants open, record renewed with --record over the checks that make the figures; clk_core skew 0.417 ns and insertion 2.866 ns, clk_scan 0.491 and 2.928 ns (make measure)"
top_final_22,cse_top,global route (trial),clk_core,0.001,0.0,0.033,0,n/a,643958,,"work in a branch of its own, not landed: gates and ungated groups split until each lies within 70 um (758 gate copies, 658 groups) and srams at 0.1 ns of advance; the cells grow by about 82,000 um2 over top_final_21 at global route, and clk_core registers spread 2.559 to 3.016 ns there against 2.543 to 2.917 ns"
release_1_1_pair,cse_pair,final (sign-off and release),clk_core,0.159,0.0,0.049,n/a,0,384803,,"make signoff from a fresh clone of ce1b205, the release commit: databases, DEF, netlists, views and GDS identical to pair_final_13 (the SPEF apart from its date line); SIGNOFF PASS with 30 checks and the record of figures; signoff run --release SIGNOFF PASS (mutants 28 of 30 and 17 of 20)"
release_1_1_top,cse_top,final (sign-off and release),clk_core,0.278,0.0,0.022,0,0,566301,,"the same clone: identical to top_final_21 (the SPEF apart from its date line); SIGNOFF OPEN, 30 checks pass, mutants 24 of 30 open with the same six survivors; signoff run --release SIGNOFF FAIL on the mutants (24 of 30 against 26); make signoff 3 steps passed, 2 failed (the top's sign-off; the measurements: clock transition at 11 top clock-tree pins, flat clk_scan skew 0.802 ns, seven nets over the kit's antenna ratio)"
pair_final_14,cse_pair,final (sign-off),clk_core,0.032,0.0,0.052,n/a,0,383640,,"make signoff from a fresh clone of 7655799: the clk_scan port's three tree buffers taken out, the muxes on the port (clk_scan 0.01 ns after clk_core at the tree stage, 0.22 before); routed -0.039 / +0.022, eco +0.032 / +0.052 kept; SIGNOFF FAIL: electrical (clk_scan meets the muxes with no buffer, and switches in func without being a clock there) and the record (excepted endpoints 5,152 against 5,154)"
top_final_23,cse_top,antenna (stopped),clk_core,0.130,0.0,-0.023,0,n/a,563865,,"the same clone, on pair_final_14's views: gates split to 150 um and moved to their groups (373 copies), a diode at each sram clock pin; global route +0.011 / +0.029 with 3.07% hold buffers, clk_core registers 2.623 to 3.065 ns there; routed +0.072 / -0.027, eco +0.130 / -0.023 with 496 delay cells at the frame buffers' data inputs, whose pack registers had come to the middle band 0.07 ns before the srams' clock (fast); the antenna stage's route after 6 diodes on the eco's nets stopped with DRT-0206 on the trunk net trunk_clk_scan_north_2_clk"
pair_final_15,cse_pair,final (sign-off),clk_core,0.148,0.0,0.054,n/a,0,384243,,"b1d41c6 (working build): the clk_scan port keeps the tree's first buffer and the muxes take its output (clk_scan 0.12 ns after clk_core at the tree stage); routed -0.020 / +0.008, eco +0.148 / +0.050 kept; SIGNOFF PASS, 30 checks, the record renewed with --record"
top_final_24,cse_top,final (sign-off),clk_core,0.349,0.0,0.014,0,0,561056,,"b1d41c6 on pair_final_15's views (working build): the frame buffer's registers in their srams' band, gates at their groups' centres within 150 um (373 copies); global route -0.009 / +0.042 with 2.19% hold buffers, no overflow; routed +0.349 / +0.014, nothing for the eco, no antenna diode; SIGNOFF OPEN, 29 checks pass, mutants 24 of 30 open, record renewed with --record; make measure: flat clk_scan skew 0.631 ns, flat clk_core 0.572 ns, flat setup +0.148 / hold +0.014 ns, 5 clock-tree pins over 0.22 ns (worst 0.270), hold buffers 2.17% top and 1.64% flat"
pair_antenna_16a,cse_pair,antenna (trial),clk_core,,,,n/a,n/a,,,"pair_final_15's eco database, the antenna stage's rounds with repair_antennas -ratio_margin 15 in the first round: it found the same 9 nets as OpenROAD's check without a margin and put the same 12 diodes, since the margin binds only the partial ratios; not kept"
pair_antenna_16b,cse_pair,final (trial),clk_core,-0.827,-2.087,0.051,n/a,0,,,"pair_final_15's eco database: a diode beside each of the 55 gate pins within 15% of the cumulative ratio in OpenROAD's verbose check (54 nets), the nets routed again after an incremental global route in the same session; the kit's deck with diodes on each step's layers passes the partition's GDS (206.8 before), but the global route sent the 54 nets round its congested cells (guides of u_row_merge.lane[1].sram_rdata[34] over 713 x 821 um for a 290 um net) and they grew to up to 0.65 pF (net3016 0.132 to 0.649 pF); worst path macro_output_68 (sg13g2_buf_1) into 0.527 pF at 3.33 ns of slew; not kept"
pair_antenna_16c,cse_pair,antenna (probe),clk_core,,,,n/a,0,,,"the same 55 diodes, the 54 nets routed again on the guides stored with their last global route and no global route in the session: 24,185 um of wire before, 24,476 um after (+1.2%, at most +35 um on a net), router violations 0; stopped after the route; the stage of af76725"
top_cts_25,cse_top,clock tree (trial),clk_core,0.011,0.0,0.041,n/a,n/a,594305,,"top_final_24's placement, 23913d9's long-net buffers (loads over 500 um behind an sg13g2_buf_16 halfway, 21 buffers) with the ungated register groups split to 150 um like the gates: 398 groups against 98, cells 594,305 um2 against 546,746 at the tree stage of top_final_24, hold buffers 0.47%; clk_core registers 2.456 to 2.953 ns at the slow corner; the split was not kept"
top_grt_26,cse_top,global route (stopped),clk_core,0.017,0.0,0.040,0,n/a,565387,,"0d0d1ab on pair_final_15's views (working build): a buffer beside every partition clock pin so that the branches leave Metal2 for the trunk's layers; global route puts the branches on Metal4 and Metal5 but the pins at 1.055 to 1.102 ns (0.047 ns apart) against 0.903 to 0.921 ns for top_final_24, since the fifth sg13g2_buf_16 takes about 0.165 ns; hold buffers 3.24% against 2.19%; stopped in detailed routing and not kept"
top_antenna_25,cse_top,antenna (probe),clk_core,,,,n/a,0,,,"top_final_24's eco database with the antenna stage of af76725: 75 diodes on the 69 nets whose gate pins stood within 15% of the cumulative ratio in OpenROAD's check (the four nets that the kit's deck had over 200 among them), routed again on their stored guides with no router violation; OpenROAD's check then found 3 nets over the ratio, which one round of repair_antennas (3 diodes) and its route closed; no DRT-0206 on the trunk's nets; the final stages were not run"
release_1_2_pair,cse_pair,final (sign-off and release),clk_core,0.148,0.0,0.054,n/a,0,384243,53.17,"make signoff from a fresh clone of 082db8d, the release commit: databases, netlists, views and GDS identical to pair_final_15; SIGNOFF PASS with 30 checks and the record of figures; signoff run --release SIGNOFF PASS (mutants 28 of 30 and 17 of 20)"
release_1_2_top,cse_top,final (sign-off and release),clk_core,0.349,0.0,0.014,0,0,561056,,"the same clone: identical to top_final_24; SIGNOFF OPEN, 30 checks pass, mutants 24 of 30 open with the same six survivors; signoff run --release SIGNOFF FAIL on the mutants; make signoff 3 steps passed, 2 failed (the top's sign-off; the measurements: 5 clock-tree pins over 0.22 ns, kit's antenna deck up to 206.8); the scan and four-state simulations pass on the final netlists; make views built the hand-off folders"
pair_final_16,cse_pair,final (sign-off),clk_core,0.162,0.0,0.054,n/a,0,384477,53.20,"a fresh clone started on 80da4a8 and moved to af76725 during the partition's detailed route (the two differ only in flow/scripts/top_cts.tcl, which no partition stage reads): 55 diodes on the 54 nets within 15% of the cumulative ratio, routed again on their guides with no router violation; SIGNOFF PASS, 30 checks; the kit's antenna deck passes the partition's GDS"
top_final_25,cse_top,final (sign-off),clk_core,0.449,0.0,0.016,0,2,563789,,"the same clone (af76725) on pair_final_16's views: 14 long-net buffers, group buffers of sg13g2_buf_8; global route +0.006 / +0.048, hold buffers 2.24%, clk_core registers 2.529 to 2.887 ns there; routed +0.452 / +0.011; the antenna stage put 92 diodes on 82 nets near the ratio and one round of repair 4 more, and its routes left trunk_clk_core_root_clk and trunk_clk_bx_south_1_clk open with no router message; SIGNOFF FAIL on routing, DRC (two Metal4 and Metal5 minimum areas at those nets), LVS, parasitics and the record, mutants open"
top_final_26,cse_top,final (sign-off),clk_core,0.452,0.0,0.011,0,0,563266,,"top_final_25's eco database with the antenna stage of 553cceb, run in a copy of that clone: no diode near the ratio at the top and none from OpenROAD's rounds; SIGNOFF FAIL on the record of figures alone (2,530 excepted endpoints against 2,544), mutants open, 29 checks pass (routing, DRC and LVS among them); record renewed with --only exceptions,record --record; make measure: no clock-tree pin over 0.22 ns (worst 0.194 ns), top clk_core 0.423 / 2.877 ns, clk_scan 0.423 / 2.903 ns, flat clk_core 0.554 ns, clk_scan 0.651 ns, flat setup +0.162 / hold +0.011 ns, hold buffers 2.23% top and 1.66% flat, trunk pins up to 0.059 ns apart (clk_bx, slow), the kit's antenna deck two top nets at 200.3"
top_antenna_27a,cse_top,antenna (probe),clk_core,,,,n/a,0,,,"top_final_26's eco database, antenna stage with diodes beside the top's 16 standard-cell gate pins within 3% of the cumulative ratio (14 nets), every other wire's encoding compared around the route: no router violation, but 36 other nets changed, 25 of the 27 trunk nets among them, and the stage stopped on that (runs/top_antenna_27.rst)"
top_antenna_27b,cse_top,antenna (probe),clk_core,0.454,0.0,0.011,n/a,0,,,"the same with the change reported: one round of OpenROAD's repair after it; the trunk's wires differ on all 27 nets in DEF (tapers gone, trunk_clk_bx_north_2_clk partly on Metal2 at the default width); a route with nothing changed in a session of its own finds 18 spacings of the trunk's rule (13 Metal4, 5 Metal5) and rewrites 25 trunk nets, with the rule taken off it finds none and writes all 27 at the default width"
top_grt_28,cse_top,detailed route,clk_core,0.332,0.0,0.016,0,0,,,"top_final_26's balance database with the trunk's twelve branches drawn as guides on Metal4 in gcell column 124 (892.8 um), no reserve: the router left the guides for up to 514 um of Metal2, partition pins 0.067 / 0.072 / 0.094 ns apart (clk_core / clk_bx / clk_scan, slow, flow's extraction), against 0.035 / 0.057 / 0.040 for top_final_26 on the same probe"
top_antenna_28,cse_top,final (probe),clk_core,0.332,0.0,0.016,n/a,1,,,"top_grt_28 with an antenna stage that copied the trunk's wires aside, took their rule off for the route and put them back (13 diodes on 11 nets, no router violation): sign-off's routing check found a short of net6848 to trunk_clk_bx_u_pair2_1_clk on Metal4, since the router had read the trunk at the default width; dropped"
top_grt_29,cse_top,final,clk_core,0.185,0.0,0.015,0,0,,,"the branches in gcell column 123 with half its Metal4 held back from the global route: 652 to 675 um of Metal4 a branch, pins 0.037 / 0.048 / 0.020 ns apart at route (slow, flow's extraction); the stub_valid path into u_merge lost 0.27 ns through its repair at global route; two nets over the ratio in the eco database, and the antenna stage's three rounds, each routed in a session of its own, took the trunk up again: pins 0.131 / 0.205 / 0.030 ns apart"
top_final_27,cse_top,final (sign-off),clk_core,0.334,0.0,0.015,0,0,563110,,"top_grt_29's global route with the diodes near the ratio put in at the route stage in the first route's session (179 diodes on 164 nets), stages run by hand at four threads: no antenna round in the antenna stage; pins 0.038 / 0.048 / 0.022 ns apart (slow, flow's extraction); SIGNOFF FAIL on the record of figures alone (2,522 excepted endpoints against 2,530), mutants open, 29 checks pass (routing, DRC, LVS, antenna among them); record renewed with --only exceptions,record --record; make measure passes every figure: the kit's antenna deck finds no marker, partition pins within 0.047 ns (clk_bx), 0.039 ns (clk_core) and 0.024 ns (clk_scan) at every corner, latest pin 0.912 ns (clk_core, slow), top clk_core 0.402 / 2.869 ns, clk_scan 0.402 / 2.895 ns, flat clk_core 0.571 ns, clk_scan 0.635 ns, flat setup +0.162 / hold +0.015 ns, hold buffers 2.21% top and 1.65% flat, no clock-tree pin over 0.22 ns (worst 0.211 ns)"
release_1_3_pair,cse_pair,final (sign-off and release),clk_core,0.162,0.0,0.054,n/a,0,384477,53.21,"make signoff from a fresh clone of 9a80fbb, the release commit: final database and GDS identical to pair_final_16; SIGNOFF PASS with 30 checks and the record of figures; signoff run --release SIGNOFF PASS"
release_1_3_top,cse_top,final (sign-off and release),clk_core,0.452,0.0,0.011,0,0,563266,,"the same clone: final database and GDS identical to top_final_26; SIGNOFF OPEN, 30 checks pass with the record, mutants 24 of 30 open with the same six survivors, which the command again leaves undecided; signoff run --release SIGNOFF FAIL on the mutants; make signoff: the measurements fail on the kit's antenna deck at two top nets (200.27, 200.32) and pass every other figure (no clock-tree pin over 0.22 ns, worst 0.194 ns; trunk pins up to 0.059 ns apart, printed and not judged); make views built the hand-off folders"
top_grt_30,cse_top,detailed route,clk_core,0.338,0.0,0.009,0,0,,,"top_final_27's balance database with every north-south trunk net drawn on Metal4, one gcell column for each clock (121 to 123), half of each column's Metal4 held back, by hand at four threads (runs/top_grt_31_trunk_columns.rst): clk_core's north_2 and its branch to u_pair2 shared column 121 and north_2 swapped tracks about every 50 um (63 vias); pins 0.143 / 0.029 / 0.025 ns apart (slow, flow's extraction); not in the flow"
top_grt_31,cse_top,detailed route,clk_core,0.247,0.0,0.013,0,0,,,"the same with two columns for each clock, shared segments and branches apart (121 to 127, 124 passed for the grid's vias), runs/top_grt_31_trunk_columns.patch: every clk_bx and clk_scan branch with 8 vias and no Metal2; pins 0.042 / 0.033 / 0.038 ns apart (slow), latest pin 0.852 ns; setup 0.087 ns below top_final_27, not traced; not in the flow"
release_1_4_pair,cse_pair,final (sign-off and release),clk_core,0.162,0.0,0.054,n/a,0,384477,53.21,"make signoff from a fresh clone of abb5eed, the release commit: final database and GDS identical to pair_final_16; SIGNOFF PASS with 30 checks and the record of figures; signoff run --release SIGNOFF PASS"
release_1_4_top,cse_top,final (sign-off and release),clk_core,0.334,0.0,0.015,0,0,563108,,"the same clone, at the flow's six threads: final database, GDS and netlist identical to top_final_27 (built by hand at four); SIGNOFF OPEN, 30 checks pass with the record, mutants 24 of 30 open with the same six survivors, undecided; signoff run --release SIGNOFF FAIL on the mutants; make signoff 4 passed, 1 failed (the top's sign-off step); make measure passes every figure: the kit's antenna deck finds no marker on the top, no clock-tree pin over 0.22 ns (worst 0.211 ns), flat setup +0.162 / hold +0.015 ns, hold buffers 2.21% top and 1.65% flat; trunk pins within 0.048 ns (clk_bx, slow) under the judgment of 8b7a2ed run on the release's figures; make views built the hand-off folders"
pair_final_17,cse_pair,final (sign-off),clk_core,0.012,0.0,0.015,n/a,0,389592,,"make in a fresh clone on the repaired RTL (layout inputs of ca69ce5): eco found routed +0.020 / +0.006 and kept the routed database, antenna stage one round with no router violation; SIGNOFF PASS, 28 checks and the lock check run again; record renewed; views within 0.029 ns of the partition's own timing"
top_final_28,cse_top,final (sign-off),clk_core,0.284,0.0,0.001,0,,,,"the same clone on pair_final_17's views: global route -0.014 / +0.032, routed +0.283 / +0.001, eco and antenna stages routed nothing; sign-off OPEN on the tool: mutant row alone (24 of 30, same six survivors); make measure: flat setup -0.028 ns (scan_in[7] into u_pair3, func slow) and hold -0.008 ns (u_pair1 source_tag to crossing_tag, func fast) missed, trunk clk_core pins 0.056 ns (slow) and clk_scan 0.052 ns against 0.05"
pair_final_18,cse_pair,final (sign-off),clk_core,0.011,0.0,0.015,n/a,0,389621,53.92,"pair_final_17's route with the eco of e88fe85: two delay cells ahead of crossing_tag[2] and [0], whose hold from clk_bx was under 0.15 ns (0.078 and 0.091), crossing hold 0.167 ns after, 4 nets routed again with no router marker, setup +0.020 / hold +0.006 unchanged on the flow's extraction; SIGNOFF PASS with 29 checks, record renewed"
top_route_29,cse_top,detailed route (trial),clk_core,0.158,0.0,-0.0004,0,0,,,"the top from its clock tree on pair_final_18's views with the north-edge drivers (14 buf_8): global route -0.014 / +0.031; routed hold missed by 0.0004 ns at u_buffer.g_buffer[0] A_DIN[3] (fast); the eco's repair_design stopped on RSZ-0074 at a net of the route stage's diodes"
top_final_29,cse_top,final (sign-off),clk_core,0.304,0.0,0.021,0,0,,,"top_route_29's global route stage again with hold repaired to 0.08 ns (39507f3): global route -0.018 / +0.081, 1,373 hold buffers; routed +0.304 / +0.021, eco and antenna stages routed nothing; sign-off OPEN on the tool: mutant row alone (24 of 30, same six survivors), 29 checks pass, record renewed; make measure: flat setup +0.011 / hold +0.021 ns, every figure passes but the trunk's clk_core pins, 0.051 ns at the slow corner"
pair_eco_07,cse_pair,final (trial),clk_core,0.020,0.0,0.006,n/a,0,,,"the eco of f3f45b0 in a fresh clone: four delay cells at the clk_bx to clk_core crossing flops; sign-off FAIL on func hold -0.059 ns (fast) at source_word[108]/SCD from scan_in[1], which the flow sdc times from clk_scan alone"
pair_final_19,cse_pair,final (sign-off),clk_core,0.011,0.0,0.014,n/a,0,,,"the eco of 82e62ba: five delay cells (crossing_tag[0], [2], [3], crossing_valid, source_word[108]/SCD), 10 nets routed again, no marker; SIGNOFF PASS with 29 checks, record renewed"
top_final_30,cse_top,final (sign-off),clk_core,0.331,0.0,0.006,0,0,,,"the top from synthesis on pair_final_19's views with 82e62ba: global route -0.018 / +0.079, 1,390 hold buffers; eco and antenna stages routed nothing; SIGNOFF OPEN on the tool: mutant row alone (24 of 30, same six survivors), 29 checks pass; make measure passes every figure: flat hold +0.006, clk_bx to clk_core +0.069 and back +0.501 ns (fast, 0.1 ns allowance), trunk clk_core pins 0.022 ns (slow)"
release_1_5_pair,cse_pair,final (sign-off and release),clk_core,0.011,0.0,0.014,n/a,0,389668,53.93,"the steps of make signoff from a fresh clone of 138a499, the release commit: final database, GDS and netlists identical to pair_final_19 (sha256); SIGNOFF PASS with 30 checks, --release PASS"
release_1_5_top,cse_top,final (sign-off and release),clk_core,0.331,0.0,0.006,0,0,570899,,"the same clone at the flow's six threads: final database, GDS and netlists identical to top_final_30, SPEF but its date line; SIGNOFF OPEN on the tool: mutant row alone (24 of 30, the same six survivors), 30 checks pass; --release FAIL on mutants; make measure, measure-bad and checks pass"
