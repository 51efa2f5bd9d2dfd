Top final 19: a diode on every net into a partition
===================================================

The top's GDS of ``top_final_18``, which is also the GDS of release 1.0, has six nets into ``u_pair3`` over the antenna ratio. Neither the sign-off command nor the flow's own check can see them. ``top_final_19`` gives every net into a partition a diode, and the project now checks the whole GDS with the kit's antenna deck (``make measure-antenna``).

Cause
-----

The sign-off command takes the top's antennas from OpenROAD's check, and its note says what that leaves out::

   note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of cse_pair

Global routing therefore puts an ``sg13g2_antennanp`` beside every partition input. Later, global routing's own hold repair and the eco put delay cells beside partition inputs (``macro_hold_<n>`` and ``eco_macro_hold_<n>``). Each delay cell then drives the pin on a net of its own, and the diode stays on the net ahead of it. After the eco, 438 nets into the partitions had no diode.

The kit's antenna deck, changed so that a diode counts only where the layers of the step being checked join it, read the top's GDS with the partitions in it. Where the deck counts a driver or diode that only a higher metal joins, it passes these nets. It found six nets over the ratio of 200, all of them ``scan_in`` pins on the north edge of ``u_pair3`` (``scan_in[1]``, ``[2]``, ``[3]``, ``[4]``, ``[6]`` and ``[10]``). The eco had put their delay cells at the partition's east edge, level with the pin, so each net runs along the north margin to the pin. Inside the partition each pin drives one hold cell, and that cell's gates carry the wire::

   FAIL Ant.b_Metal3 12 markers, largest value 670.3, first at 554.61, 5293.02 um
   ...
   FAIL Ant.b_TopMetal2 12 markers, largest value 670.3, first at 554.61, 5293.02 um

The twelve markers are the two gate fingers of six ``sg13g2_dlygate4sd3_1`` cells, with cumulative ratios from 210 to 670.

Fix
---

The antenna stage first gives a diode to every partition input net that has none, beside the pin and just outside the halo, where the eco puts its delay cells. It legalizes only the new diodes and routes only those nets again, before its usual rounds::

   partition input nets without a diode: 438
   router violations 0

The partition has no partitions inside it, so its own antenna stage adds nothing, and its database is unchanged byte for byte.

Result
------

``signoff run signoff/cse_top.toml --record`` on ``top_final_19`` gives SIGNOFF OPEN with 29 checks passing, the record of figures written to ``runs/signoff.csv`` and the mutants open, as for ``top_final_18``. Setup is +0.189 ns and hold +0.051 ns, and the worst SRAM output load is 9.08 fF. ``make measure`` gives the same clock figures as on ``top_final_18`` apart from flat ``clk_core`` skew (0.821 ns against 0.822), flat setup and hold of +0.102 and +0.048 ns, and hold buffers at 4.62% of the top's cell area and 2.00% flat, since the 438 diodes add 2,384 um2 of cells.

================================  ===============  ===============
figure                            ``top_final_18``  ``top_final_19``
================================  ===============  ===============
nets into partitions, no diode    438              0
nets over the ratio (kit's deck)  6, up to 670     2, up to 380
top standard-cell area (um2)      517,988          520,372
top setup / hold (ns)             +0.189 / +0.051  +0.189 / +0.051
================================  ===============  ===============

The two nets left are ``scan_in[2]`` and ``scan_in[3]`` of ``u_pair3``. Their diodes stand beside the delay cells in the west band, 150 and 200 um from the pins, and the router joined each diode to the pin's run on Metal2 and Metal3 through Metal4. At the Metal3 step the gate inside the partition therefore carries the run without the diode. No row lies beside the partitions' north-edge pins, where a diode would serve. ``scan_in[1]``, routed on Metal2 and Metal3 alone, passes with its diode. The two nets stay listed in ``signoff/pending`` (``partition_antennas``).

``make measure-antenna-bad`` runs the deck on the same GDS with every ``sg13g2_antennanp`` drawn empty, and fails as it must::

   FAIL Ant.b_Metal4 284 markers, largest value 1846.3, first at 1107.05, 4054.78 um
   PASS antenna: the bad input was caught

Not checked
-----------

The first sign-off run of ``top_final_19`` stopped on LVS: the rebuilt partition GDS differs from the one its passing run had read, in its time stamps only, so the top could not take the partition's cell as checked. The partition's sign-off was run again on the same database (SIGNOFF PASS, 30 checks, the record of figures among them), and the top's run after it read the partition as checked. The GDS writer's time stamps therefore force a partition sign-off after every partition GDS stage, even when nothing changed.

The antenna stage asks ``global_route -end_incremental`` for a congestion report, as the stage's other block does. This OpenROAD wrote that report under a name of unreadable bytes in the checkout's root, and it was deleted.
