Hold buffers of pair_final_07, by level and by class
====================================================

The hold-buffer report was run on the partition's final database of ``pair_final_07`` with its sign-off extraction, and on the top's final database of ``top_route_01`` with the extraction of that run's sign-off, timed against the partition views of ``pair_final_07``. The flat slack comes from the flat timing of the same two final netlists with both levels' sign-off parasitics (405 drivers of 133,712 instances without parasitics)::

   MEASURE_VIEWS=build/history/pair_final_07/views make measure-hold MEASURE=build/measure/pair_final_07 \
     MEASURE_PAIR_DB=build/history/pair_final_07/final/6_final.odb \
     MEASURE_PAIR_SPEF=build/signoff_pair_s15/parasitics \
     MEASURE_PAIR_NETLIST=build/signoff_pair_s15/layout/final.v \
     MEASURE_FLAT_PAIR_SPEF=build/signoff_pair_s15/parasitics

The top's database is from before the frame buffers moved north and before the fences, and it was built on the views of the partition's clock-tree database (``pair_cts_02``), so its figures show that the top's part of the report works and are not final. The report fails, as it must, on every negative slack::

   PASS cse_pair/area 3347.6 um2 of 371496.6 um2 standard cells, 0.90%, under 8%
   PASS cse_pair/names 0 delay cells under another name, 0 cells named hold<n> that are not buffers
   FAIL cse_pair/hold/func/fast worst hold slack -0.051 ns
   PASS cse_top/area 38519.7 um2 of 595801.8 um2 standard cells, 6.47%, under 10%
   PASS flat/area 51910.0 um2 of 2081788.1 um2 standard cells, 2.49%, under 10%
   hold_area: FAIL (18 failed: cse_pair/hold/func/slow, ...)

Area and slack
--------------

===========  =============  ========  ===========  ======  =============================  =============================
level        run            buffers   area (um2)   share   hold slack func (ns)           hold slack shift (ns)
                                                           slow, typical, fast            slow, typical, fast
===========  =============  ========  ===========  ======  =============================  =============================
cse_pair     pair_eco_01    513       8,371.6      2.27%   0.157, 0.035, -0.047           0.152, 0.035, -0.047
cse_pair     pair_final_07  205       3,347.6      0.90%   -0.007, -0.025, -0.051         -0.007, -0.025, -0.051
cse_top      top_route_01   2,350     38,519.7     6.47%   -0.229, -0.234, -0.220         -0.229, -0.234, -0.220
flat         both           3,170     51,910.0     2.49%   -0.229, -0.234, -0.220         -0.229, -0.234, -0.220
===========  =============  ========  ===========  ======  =============================  =============================

The limits are 8% of the standard-cell area in the partition and 10% at the top and flat, and every level is well under them. The partition's slack misses at every corner on one path, ``u_pair_capture.capture_word[2]`` into ``A_DIN[2]`` of the lane 0 segment SRAM, which is the pending sign-off item of ``pair_final_07``. Its five worst endpoints at the fast corner are all SRAM inputs::

   func fast -0.051  u_row_merge.lane[0].u_segment_sram.u_macro/A_DIN[2]  from u_pair_capture.capture_word[2]
   func fast -0.025  u_row_merge.lane[0].u_segment_sram.u_macro/A_DIN[4]  from u_pair_capture.capture_word[4]
   func fast -0.017  u_strip_store.u_strip_sram.u_macro/A_ADDR[4]         from u_strip_store.write_pointer[4]
   func fast -0.011  u_strip_store.u_strip_sram.u_macro/A_ADDR[7]         from u_strip_store.read_pointer[7]
   func fast  0.004  u_row_merge.lane[0].u_segment_sram.u_macro/A_DIN[8]  from u_pair_capture.capture_word[8]

The top's worst hold paths run from the stub input registers (``stub_held``) and the formatter into scan data pins of the merge, the ring controller and the frame buffers' packing registers, all on its unfinished route.

Telling hold buffers apart
--------------------------

Hold repair names every cell that it inserts ``hold<n>``, in the clock-tree and global-route stages of both levels and in the partition's eco. Port buffers are ``input<n>`` and ``output<n>`` from ``buffer_ports``, and ``<port>_buffer`` from the chain stitching. Repair buffers carry ``fanout``, ``rebuffer``, ``wire``, ``load_slew``, ``max_cap`` and ``max_length``. The delay cells that the global-route stage and the eco now put beside SRAM inputs are named ``sram_hold_<n>`` and ``eco_macro_hold_<n>``, and the report counts them as hold buffers too. Neither database here has any. The census on both databases found no delay cell under any name but ``hold<n>`` and no ``hold<n>`` cell that is not a buffer or delay cell:

============  ================  ================
cells         cse_pair          cse_top
============  ================  ================
hold          205 (3,347.6)     2,350 (38,519.7)
port          267 (2,053.9)     512 (3,737.7)
repair        3,320 (33,764.2)  6,243 (69,326.4)
clock tree    686 (28,836.3)    1,014 (39,002.3)
============  ================  ================

Areas are in um2. At the top, five of the hold cells are ``sg13g2_buf_16`` and the rest ``sg13g2_dlygate4sd3_1``, and in the partition all 205 are ``sg13g2_dlygate4sd3_1``.

Classes
-------

A buffer is classed by the register, macro or port pins that it reaches through buffers and by the clocks of the ``func`` hold path through it. A buffer whose path has no hold check in ``func`` is classed by the clocks of the registers at its two ends. The flat figures add the top's buffers and four times the partition's.

=========================================  ================  ================  ================
class                                      cse_pair          cse_top           flat
=========================================  ================  ================  ================
clk_bx to clk_core capture                 1 (16.3)          36 (587.9)        40 (653.2)
SRAM address and data pins                 86 (1,404.4)      5 (81.6)          349 (5,699.2)
ring to core                               0                 57 (959.8)        57 (959.8)
scan across domains and partitions         15 (244.9)        5 (81.6)          65 (1,061.4)
other                                      103 (1,682.0)     2,247 (36,809.6)  2,659 (43,537.6)
=========================================  ================  ================  ================

In the partition, 70 buffers sit on ``A_DIN`` and 16 on ``A_ADDR``, 15 on the scan hop from ``scan_in``, and of the others 48 on scan hops inside ``clk_core``, 37 on ``fe_word`` inputs and 18 on the ``cfg_*`` inputs. The ring-to-core class is empty in the partition, because its ``cfg_*`` bus is on ``clk_core``. At the top, 950 buffers delay the partitions' ``stub_word`` outputs into ``stub_held``, 597 paths inside ``clk_core`` and 573 scan hops inside ``clk_core``. The 57 ring-to-core buffers (``u_ring.cfg_addr``, ``cfg_wdata``, ``access_target`` and the request synchronizer) sit on paths that have no hold check in ``func`` and are timed only in ``shift``, where the flow's SDC repaired them.

Not checked
-----------

The classes are taken in ``func`` only, so a buffer that serves only a ``shift`` path is listed under its functional class. A buffer that reaches logic rather than a register is classed by the eight worst hold paths through it. The flat classes are sums of the two levels and not a classification of the flat netlist. The top's figures are those of ``top_route_01`` and will change with its next route. ``make measure-hold-bad`` adds 3,000 unconnected ``hold<n>`` delay cells to the partition and fails on the area, 52,336.4 um2 of 420,485.4 um2 (12.45%).
