Partition final 13: cell area and input diodes
==============================================

``pair_final_12`` signed off with its cells at 54.26% of the core less the macros and their halos, against 52% and a tolerance of two points, and its inputs had no diode of their own, so two ``scan_in`` nets into ``u_pair3`` broke the antenna ratio at the top. ``pair_final_13`` takes the clock tree's leaves and the SRAM output buffers down to the size that their loads need, puts a diode beside every input that reaches a gate, and writes the gate and diffusion area of every signal pin into the partition's LEF. It was built by ``make pair-final-views`` with the files of 867cf3e, and its cells fill 53.25%.

Cause
-----

``make measure-area`` (``scripts/measure/cell_area.tcl``) classes every cell by the name that the flow gives it and then by its master. The clock tree was the class far above what its loads need. The tree builder had no buffer list and took the kit's largest buffer for everything::

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0052] The following clock buffers will be used for CTS:
                       sg13g2_buf_16

The tree held 616 ``sg13g2_buf_16`` (27,942 um2, 7.1% of the cell area). 353 of them are leaves, which drive eight sinks or fewer within 100 um. With the sign-off's parasitics their output slew at the slow corner is 0.045 ns on average and 0.087 ns at most, against the clock limit of 0.22 ns. Sink clustering serves only the large trees, so the small trees behind the 55 clock gates end in ``sg13g2_buf_16`` too.

The 176 SRAM output buffers were ``sg13g2_buf_4``. The placer drew each reading register next to its buffer, so every buffer drives one register, at a median slew of 0.043 ns (0.270 ns at most), and the paths through them keep at least 1.87 ns of setup slack at sign-off.

The other classes were looked at and kept. Of the repair buffers, 2,495 are ``sg13g2_buf_1``, 2,403 of them from fanout repair, which the kit's fanout limit of 8 requires, and the stacked-buffer removal took out 2 at global routing. The 824 tie cells are one for each load, as the floorplan's ``repair_tie_fanout`` places them. The hold cells mend hold at the SRAM inputs and on the shortest register paths. ``repair_timing -recover_power 100`` on the global-route database of ``pair_final_12`` took 2,039 um2 off by resizing 782 cells, but the database it left had nets at up to 2.39 ns of slew against the 1.2 ns limit, which was not traced further, so it is not used.

Fix
---

The tree builder takes ``sg13g2_buf_8`` as its sink buffer (``clock_leaf_buffer`` in ``flow/cse_pair/settings.tcl``), and ``flow/scripts/cts.tcl`` resizes every other leaf that drives sinks alone to the same master before the tree is balanced. The trunks keep ``sg13g2_buf_16``. Five trials on the placed database of ``pair_final_12`` decided the choice at the clock tree stage, where ``pair_final_12`` itself had 384,263 um2 of cells and its ``clk_core`` registers arrived at 1.906 ns on average at the slow corner, 2.051 ns at the latest, over a spread of 0.290 ns:

===============  ====================  ==================  ===========  ===========  ======  ===========
trial            sink buffer           tree buffers        cells (um2)  mean (ns)    spread  hold cells
===============  ====================  ==================  ===========  ===========  ======  ===========
``pair_cts_05``  ``sg13g2_buf_4``      ``sg13g2_buf_16``   378,437      2.024        0.341   189
``pair_cts_06``  ``sg13g2_buf_8``      ``sg13g2_buf_16``   379,886      1.909        0.287   177
``pair_cts_07``  ``sg13g2_buf_8``      ``_8`` and ``_16``  379,698      1.907        0.282   177
``pair_cts_08``  ``sg13g2_buf_8``      ``sg13g2_buf_8``    377,981      2.061        0.379   198
``pair_cts_09``  ``_8``, leaves too    ``sg13g2_buf_16``   375,764      1.912        0.302   175
===============  ====================  ==================  ===========  ===========  ======  ===========

Every trial met setup and hold at the clock tree stage. A leaf of ``sg13g2_buf_4`` or a whole tree of ``sg13g2_buf_8`` makes the registers 0.12 to 0.16 ns later, and the top's own registers are delayed to the partition's latency. The sink buffer with the other leaves resized keeps the latency and takes 8,500 um2 off. ``macro_output_buffer`` is now ``sg13g2_buf_1``.

Global routing puts an ``sg13g2_antennanp`` on the free site nearest each input pin whose net reaches a gate, fixed there, and legalizes the cells around them. The rows end 10.08 um inside the west and east edges and 11.34 um inside the north edge, so the first site of the row that holds the pin is as close as the rows allow. The east pins stand 0.84 um apart, so up to four diodes share a row there, and the farthest is 14.10 um from its pin. The six unread ``cfg_wdata`` bits get none. The diodes stay on the port nets through the eco and the antenna stage, which put their cells at the loads. In the first build the diodes were placed at placement, clock inputs included, and the tree builder's latency balance crashed on the diode of ``clk_bx`` (``pair_cts_10``)::

   [WARNING ODB-0047] instance input_diode_21 has no output pin
   Signal 11 received
    2# odb::dbITerm::getNet() const in /usr/local/bin/openroad.bin
    3# cts::LatencyBalancer::buildGraph(odb::dbNet*) in /usr/local/bin/openroad.bin

They therefore come after the tree.

``write_abstract_lef`` writes no antenna areas. ``flow/scripts/pair_views.tcl`` now writes the abstract as ``cse_pair_abstract.lef``, and ``flow/scripts/pin_antenna.py`` writes ``cse_pair.lef`` from it with ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on every signal pin, each the sum over the cell pins on the pin's net in the routed database of the areas in the kit's standard-cell and SRAM LEFs::

   pin_antenna: 292 signal pins, 162 inputs, 0 inputs with gates and no diode

``make measure-pin-antenna`` reads that LEF back with OpenROAD's own reader, compares it with the areas of the routed nets taken from the cell masters held in the database, and checks the diode beside every input::

   PASS lef/properties 292 of 292 signal pins carry both areas
   PASS lef/areas 0 pins differ from the routed nets
   PASS diodes/present 0 inputs with gates and no diode
   PASS diodes/beside farthest diode 14.10 um from its pin, limit 15 um

``make measure-pin-antenna-bad`` runs it on a copy of the LEF without its first gate area, and fails as it must::

   FAIL lef/properties 291 of 292 signal pins carry both areas bx_resync (ANTENNAGATEAREA)
   PASS pin_antenna: the bad input was caught

Result
------

The routed database missed setup by 1.041 ns on one path, into ``u_bend_correlator.sum_column[15]``, whose last net runs 380 um north along the row merge and took 0.384 pF as routed. The same cells stood within 8 um of the same places in ``pair_final_12``, whose routing of that net left no miss. The eco repaired it, and with it gave the SRAM inputs 28 delay cells and hold repair 58 buffers to its margin of 0.05 ns, which ``pair_final_12`` had not needed::

   routed setup -1.041 hold 0.018, eco setup 0.162 hold 0.049, markers 0: eco kept

``signoff run signoff/cse_pair.toml -j 8 --out build/signoff/cse_pair --record`` wrote the new figures to ``runs/signoff.csv``, and the run after it without ``--record`` gives SIGNOFF PASS with 30 checks, the record among them::

   SIGNOFF PASS cse_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make measure-pair`` on the final database with the sign-off's parasitics passes every item: the utilization, the clock tree's skew, insertion delay, fanout and crossing difference in both modes at every corner, and the hold cells against their budget.


==========================================  ==================  ==================
cells (um2, ``make measure-area``)          ``pair_final_12``   ``pair_final_13``
==========================================  ==================  ==================
registers (flops, lockup latches)           158,112             158,112
clock tree (tree buffers, clock gates)      30,449              22,011
hold cells                                  4,453               5,790
repair buffers                              35,127              35,555
SRAM output buffers                         2,555               1,277
port buffers                                2,286               2,286
diodes                                      855                 1,502
tie cells                                   5,980               5,980
logic                                       152,257             152,290
standard cells, fill aside                  392,074             384,803
utilization                                 54.26%              53.25%
fill                                        328,178             335,448
==========================================  ==================  ==================

The diodes are the 156 beside the inputs (849 um2) and 120 that the router's antenna repair put on inner nets, against 157 in ``pair_final_12``.

The sign-off's figures:

================================  ==================  ==================
figure                            ``pair_final_12``   ``pair_final_13``
================================  ==================  ==================
setup, func slow                  +0.102 ns           +0.159 ns
hold, func fast                   +0.026 ns           +0.049 ns
hold, shift fast                  +0.025 ns           +0.049 ns
``clk_core`` mean arrival, slow   1.914 ns            1.882 ns
``clk_bx`` mean arrival, slow     1.898 ns            1.861 ns
``clk_scan`` mean arrival, slow   2.154 ns            2.166 ns
power                             38.02 mW            35.25 mW
================================  ==================  ==================

The figures of ``make measure-pair`` (slow corner unless named):

=============================================  ==================  ==================
figure                                         ``pair_final_12``   ``pair_final_13``
=============================================  ==================  ==================
``clk_core`` skew, SRAM clock pins included    0.422 ns            0.496 ns
``clk_core`` insertion delay                   2.153 ns            2.212 ns
``clk_scan`` insertion delay                   2.405 ns            2.511 ns
``clk_bx`` against ``clk_core``, crossing      0.086 ns            0.130 ns
worst clock-tree slew, func                    not kept            0.181 ns
hold slack, slow, typical and fast             +0.126, +0.071,     +0.169, +0.091,
                                               +0.026 ns           +0.049 ns
hold cells                                     4,453 um2, 1.14%    5,790 um2, 1.50%
=============================================  ==================  ==================

The registers arrive 0.03 ns earlier on average and their latest 0.06 ns later, so the tree spreads them over a little more, all within the targets of 0.6 ns, 3.0 ns and 0.4 ns. ``make measure-views`` on the new views fails as on those of ``pair_final_12``, with the views up to 0.192 ns optimistic at the slow corner (hold at ``fe_word[70]``) and 0.068 ns at the fast corner, since ``write_timing_model`` still leaves the derates out (``views`` in ``signoff/pending``).

Not checked
-----------

The top was not built on these views. Its diodes for the partitions' inputs, put at its global routing, are now redundant, and its sign-off will read the partitions' gate areas from the new LEF. Whether the two ``scan_in`` nets into ``u_pair3`` then pass the kit's antenna deck (``make measure-antenna``) is open until the top is rebuilt. The partition's arrivals moved by 0.04 ns at most, which the top's clock balance must take up. The partition's own GDS, run through the kit's antenna deck with a diode counted only on each step's layers (``scripts/measure/antenna.py`` with ``--top cse_pair``), fails on four inner nets at cumulative ratios of 200.7 to 209.4 against 200, from the Metal4 step up::

   FAIL Ant.b_Metal4 8 markers, largest value 209.4, first at 179.45, 1008.58 um

Three of them are SRAM data inputs, whose gates lie inside the macros (``A_DIN[60]`` and ``A_DIN[44]`` of the lane 0 segment SRAM, ``A_DIN[51]`` of lane 1), and the fourth is the input of ``fanout2053`` in the row merge. The same deck found no inner net of ``pair_final_12`` over the ratio in the GDS of ``top_final_19``, so these follow from this routing. They lie within the ratio of 220 that the sign-off command's notes on this deck let stand, and the sign-off's antenna check passes them, but ``make measure-antenna`` on a top built on these views will list them, four times over, until the antenna stage gives such nets more diodes. The first detailed route was stopped by a termination signal from outside the flow, about ten minutes in, and was started again from the same global-route database.
