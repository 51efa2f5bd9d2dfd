Hold buffers of pair_final_12 and top_final_18, by level and by class
=====================================================================

The hold-buffer report was run on the partition's final database of ``pair_final_12`` and the top's final database of ``top_final_18``, each with the extraction of its own sign-off, and the top was timed against the partition views of ``pair_final_12``. The flat slack comes from the flat timing of the sign-off netlists of both levels with both levels' sign-off parasitics (443 drivers of 135,646 instances without parasitics). The report is written by ``scripts/measure/hold_area.tcl`` and ``scripts/measure/hold_area.py``, which ``make measure-hold`` runs after the flat timing. Here it ran as part of ``make measure``, with the default inputs of the final stage: the databases ``build/cse_pair/final/6_final.odb`` and ``build/cse_top/final/6_final.odb``, the parasitics in ``build/signoff/cse_pair/parasitics`` and ``build/signoff/cse_top/parasitics``, and the views in ``build/cse_pair/views``. It writes ``build/measure/final/hold_area.rpt``.

Every line of the report passes, among them::

   PASS cse_pair/area 4452.5 um2 of 392073.7 um2 standard cells, 1.14%, under 8%
   PASS cse_pair/names 0 delay cells under another name, 0 cells named hold<n> that are not buffers
   PASS cse_pair/hold/func/fast worst hold slack 0.026 ns
   PASS cse_pair/hold/shift/fast worst hold slack 0.025 ns
   PASS cse_pair/classes 282 hold buffers classified
   PASS cse_top/area 24020.8 um2 of 517987.6 um2 standard cells, 4.64%, under 10%
   PASS cse_top/hold/func/fast worst hold slack 0.051 ns
   PASS cse_top/classes 1585 hold buffers classified
   PASS flat/area 41831.0 um2 of 2086282.4 um2 standard cells, 2.01%, under 10%
   PASS flat/hold/func/fast worst hold slack 0.048 ns
   hold_area: PASS

The earlier report, on ``pair_final_07`` and ``top_route_01``, failed on negative hold slack at every level. On these layouts every level meets hold at every corner in both modes, within its budget.

Area and slack
--------------

===========  =============  ========  ===========  ======  =============================  =============================
level        run            buffers   area (um2)   share   hold slack func (ns)           hold slack shift (ns)
                                                           slow, typical, fast            slow, typical, fast
===========  =============  ========  ===========  ======  =============================  =============================
cse_pair     pair_final_12  282       4,452.5      1.14%   0.126, 0.071, 0.026            0.123, 0.087, 0.025
cse_top      top_final_18   1,585     24,020.8     4.64%   0.126, 0.101, 0.051            0.126, 0.101, 0.051
flat         both           2,713     41,831.0     2.01%   0.126, 0.101, 0.048            0.126, 0.101, 0.051
===========  =============  ========  ===========  ======  =============================  =============================

The limits are 8% of the standard-cell area in the partition and 10% at the top and flat. The flat share is taken over the top's cells and four partitions, 2,086,282.4 um2 in all.

In the partition every corner in ``func`` is set by the ``fe_word`` inputs into ``u_pair_capture.source_word`` (``fe_word[86]`` at the slow and typical corners, 0.126 and 0.071 ns), and in ``shift`` the fast corner by a configuration input::

   func fast   0.026  u_pair_capture.source_word[23]$_SDFF_PN0_/D  from fe_word[23]   clk_bx
   func fast   0.026  u_pair_capture.source_word[28]$_SDFF_PN0_/D  from fe_word[28]   clk_bx
   shift fast  0.025  u_window_table.request_addr[3]$_DFF_PN0_/D   from cfg_addr[3]   clk_scan
   shift fast  0.035  u_pair_capture.source_word[23]$_SDFF_PN0_/D  from fe_word[23]   clk_scan

The top's worst paths are inside the merge and the ring controller, on ``clk_core`` in ``func`` and on ``clk_scan`` in ``shift`` with the same figures::

   func slow   0.126  u_merge.out_valid$_DFF_PN0_/D         from u_merge.first_valid$_DFFE_PN0P_/Q
   func typ    0.101  u_merge.align_count[0]$_DFF_PN0_/D    from u_merge.first_misaligned[6]$_DFF_P_/Q
   func fast   0.051  u_merge.out_keys[328]$_DFF_P_/SCD     from u_merge.first_slots[223]$_DFF_P_/Q
   func fast   0.051  u_ring.fcmd_errors[4]$_DFF_PN0_/SCD   from u_ring.u_req_sync.q$_DFF_P_/Q

Flat, the worst path in ``func`` at the fast corner is not among the worst of either level: it is the crossing from ``clk_bx`` to ``clk_core`` inside ``u_pair0`` (``u_pair_capture.source_word[102]`` to ``capture_word[102]``, 0.048 ns). In ``shift`` the flat figures are the top's own (0.051 ns in the merge and the ring controller).

Telling hold buffers apart
--------------------------

Hold repair names every cell that it inserts ``hold<n>``. The delay cells that global routing and the eco put beside SRAM inputs, and at the top beside partition inputs, are ``sram_hold_<n>``, ``macro_hold_<n>`` and ``eco_macro_hold_<n>``, and the report counts all four names as hold buffers. Port buffers are ``input<n>`` and ``output<n>`` from ``buffer_ports`` and ``<port>_buffer`` from the chain stitching. Repair buffers carry ``fanout``, ``rebuffer``, ``wire``, ``split``, ``load_slew``, ``max_cap`` and ``max_length``. Cells under any other name are the buffers of synthesis. The census on both databases found no delay cell under another name and no ``hold<n>`` cell that is not a buffer or delay cell:

============  ================  ================
cells         cse_pair          cse_top
============  ================  ================
hold          282 (4,452.5)     1,585 (24,020.8)
port          283 (2,286.1)     528 (4,067.9)
repair        3,503 (35,126.8)  4,949 (60,102.0)
clock tree    690 (28,752.8)    913 (36,347.9)
synthesis     176 (2,554.7)     128 (1,857.9)
============  ================  ================

Areas are in um2. In the partition, 198 hold cells are ``hold<n>`` and 84 are ``sram_hold_<n>``, and they are 198 ``sg13g2_dlygate4sd3_1`` and 84 ``sg13g2_dlygate4sd1_1``. At the top, 492 are ``hold<n>``, 711 ``macro_hold_<n>`` and 382 ``eco_macro_hold_<n>``, and by master they are 2 ``sg13g2_buf_16``, 1,047 ``sg13g2_dlygate4sd1_1``, 11 ``sg13g2_dlygate4sd2_1`` and 525 ``sg13g2_dlygate4sd3_1``. Every synthesis buffer is ``sg13g2_buf_4``.

Classes
-------

A buffer is classed by the register, macro or port pins that it reaches through buffers and by the clocks of the ``func`` hold path through it. A buffer whose path has no hold check in ``func`` is classed by the clocks of the registers at its two ends. The flat figures add the top's buffers and four times the partition's.

=========================================  ================  ================  ================
class                                      cse_pair          cse_top           flat
=========================================  ================  ================  ================
clk_bx to clk_core capture                 0                 1 (16.3)          1 (16.3)
SRAM address and data pins                 218 (3,407.5)     227 (3,362.1)     1,099 (16,992.0)
ring to core                               0                 1 (16.3)          1 (16.3)
scan across domains and partitions         16 (261.3)        26 (377.4)        90 (1,422.5)
other                                      48 (783.8)        1,330 (20,248.7)  1,522 (23,384.1)
=========================================  ================  ================  ================

In the partition, 180 buffers sit on ``A_DIN`` and 38 on ``A_ADDR``. Of these, 17 also reach endpoints of the other class and are counted under the SRAM class. The 16 scan buffers are on the hop from the ``scan_in`` ports. The other 48 are 24 on ``fe_word`` inputs, 12 on scan hops inside ``clk_core`` and 12 on the ``cfg_*`` inputs (5 on ``cfg_addr``, 5 on ``cfg_wdata``, one each on ``cfg_write`` and ``cfg_valid``). The capture class is empty in the partition, where no crossing took a hold buffer, and the ring-to-core class is empty because its ``cfg_*`` bus is on ``clk_core``.

At the top, the SRAM class holds 214 buffers on the frame buffers' ``A_DIN``, 11 on ``A_ADDR`` and one each on ``A_REN`` and ``A_MEN``. The capture buffer is on ``u_fcmd.toggle_seen``. The ring-to-core buffer is on ``u_ring.u_ack_sync.stage1``, a path from ``clk_core`` to ``clk_ring`` with no hold check in ``func``. The 26 scan buffers are on the partitions' ``scan_in`` pins. Of the other 1,330, 1,043 delay the front-end ports into the partitions' ``fe_word`` pins (244 for ``fe0_word``, 249 for ``fe1_word``, 276 for ``fe2_word`` and 274 for ``fe3_word``), 126 are on scan hops inside ``clk_core``, 114 on other paths inside ``clk_core``, 44 on the partitions' ``stub_word`` outputs into ``stub_held`` and 3 on ``cfg_rdata`` into ``u_ring.rdata_held``.

One corner a session
--------------------

The timing figures come from one session for each corner and mode, as the sign-off command runs them, with the parasitics read ahead of the constraints. The constraints take the port budgets from a reference pin near the mean clock arrival that they see when they are read. The report first read the constraints ahead of the parasitics and all three corners in one session, and so set the partition's budgets on other pins: at the fast corner it read 0.022 ns in ``func`` and 0.012 ns in ``shift`` against sign-off's 0.026 and 0.025 ns, and the flat ``shift`` figure read 0.039 ns at ``scan_out[6]``. With one corner a session and the parasitics first, the partition's six figures equal sign-off's to the digit shown (``pair_final_12``: 0.126, 0.071, 0.026 in ``func`` and 0.123, 0.087, 0.025 in ``shift``). With the parasitics first but the three corners in one session, they still differed by up to 0.002 ns. The figures above are from ``make measure-hold`` after that change, on the same databases.

Not checked
-----------

The classes are taken from the fast corner in ``func`` only, so a buffer that serves only a ``shift`` path is listed under its functional class. A buffer that reaches logic rather than a register is classed by the eight worst hold paths through it. The flat classes are sums of the two levels and not a classification of the flat netlist.

``make measure-hold-bad`` adds 3,000 unconnected ``hold<n>`` delay cells to the partition and fails on the area, as it must::

   FAIL cse_pair/area 53441.3 um2 of 441062.5 um2 standard cells, 12.12%, under 8%
   PASS hold: the bad input was caught
