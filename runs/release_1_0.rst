Release 1.0: make signoff from a clean checkout of 046ef9f
===========================================================

Release 1.0 is commit 046ef9f. A fresh clone of that commit, with an empty ``build/`` folder and an empty HOME, ran ``make signoff`` once, from 19:47 to 22:19 on 2026-12-25. Then ``signoff run --release`` ran on each level of that clone, each with its own ``--out``. The block is not signed off. The partition passes its sign-off and its release bars, and the top's sign-off is open on its mutant check alone. The project's own scripts find the misses that ``signoff/pending`` lists, and nothing else.

Both levels came out byte for byte as ``pair_final_12`` and ``top_final_18``, the layouts recorded from the working checkout. The synthesized netlists, the placed, tree and routed databases, the final DEF, database and netlist of each level and the partition's Liberty, LEF and netlist views are identical files. The GDS files differ only in their time stamps: every differing record is the library's ``BGNLIB`` or a structure's ``BGNSTR`` (294 records in the partition's stream, 312 in the top's), and the files have the same length and the same records in the same order. The run names of ``runs/runs.csv`` therefore stand for the release as well.

Steps
-----

``make signoff`` runs five steps and reports each. It ended with ``signoff: 3 passed, 2 failed``, and each failure is a row of ``signoff/pending``:

===================  ======  ==========================================================================
step                 result  cause
===================  ======  ==========================================================================
signoff-pair         pass    SIGNOFF PASS cse_pair, 30 checks, the record of figures among them
signoff-top          fail    SIGNOFF OPEN cse_top, 30 checks pass, mutants open (24 of 30, bar 26)
signoff-measure      fail    utilization 54.26% (``utilization``), the top's clock targets and flat ``clk_core`` skew (``clock_budget``, ``flat_timing``)
signoff-measure-bad  pass    every bad input caught
signoff-checks       pass    scan shift, scan capture and four-state on both final netlists, and their broken cases fail
===================  ======  ==========================================================================

The partition took 37 minutes from synthesis to its three timing views (detailed routing 1,551 s), and its sign-off 9 minutes. The top took 57 minutes to GDS (clock tree 698 s, detailed routing 1,545 s, antennas 575 s), and its sign-off 23 minutes. The measurements, their bad cases and the simulations took the last 26 minutes.

Sign-off
--------

========  ===================================  ============  ==========  =============================================
level     verdict                              setup (ns)    hold (ns)   open
========  ===================================  ============  ==========  =============================================
cse_pair  SIGNOFF PASS, 30 passed              +0.102        +0.025      none
cse_top   SIGNOFF OPEN, 30 passed              +0.189        +0.051      mutants: 24 of 30 against 26 (19 of 20 control)
========  ===================================  ============  ==========  =============================================

Both runs passed the record of figures against ``runs/signoff.csv``, so every recorded figure came back.

``signoff run signoff/cse_pair.toml --release`` gave SIGNOFF PASS with 30 checks (the bench 12 of 12, coverage, and the mutants with 28 of 30 and 17 of 20). Two of its notes say what the release run left out: the kit's extra rules were not run, because the release has over 10,000 cells, and density was not checked.

``signoff run signoff/cse_top.toml --release`` gave SIGNOFF FAIL with 30 checks passing and the mutant check failed (24 of 30 caught against 26, 19 of 20 in control logic), since a release admits no open item. It read the partition's cell as checked by the partition's release run. Its notes name the same two omissions as the partition's.

The project's own scripts
-------------------------

``signoff-measure`` ran ``make measure`` on the final layouts of the clone. Its figures are those of ``pair_final_12`` and ``top_final_18`` in the README, as the layouts are the same:

================================================  ===================  ======
figure                                            measured             limit
================================================  ===================  ======
partition utilization                             54.26%               52% + 2
top ``clk_core`` skew / insertion (slow)          0.636 / 3.083 ns     0.6 / 3.0
top ``clk_bx`` insertion (slow)                   3.043 ns             3.0
top ``clk_scan`` skew / insertion (slow, shift)   0.636 / 3.401 ns     0.6 / 3.0
flat ``clk_core`` skew (slow)                     0.822 ns             0.8
flat setup / hold                                 +0.102 / +0.039 ns   0
hold buffers: partition, top, flat                1.14%, 4.64%, 2.01%  8%, 10%, 10%
off-grid pin shapes outside the kit's cells       0                    0
================================================  ===================  ======

Every other figure of the five scripts passed, and every bad case of ``signoff-measure-bad`` failed as it must.

Hand-off views
--------------

After the two release runs, ``make views`` wrote the hand-off folders of both levels in the same clone (GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF per corner, SDC per mode) and ended without error. None of these files is committed.

Found after the release, and not checked
----------------------------------------

The top's sign-off does not check the antenna rule on nets into the partitions, because the partition's abstract has no ``ANTENNAGATEAREA`` (its note). The top's flow places an ``sg13g2_antennanp`` diode beside each partition input at global routing. After the release, the kit's antenna deck, changed to count a diode only where the layers of each step join it, was run on the release's top GDS. It found six ``scan_in`` nets of ``u_pair3`` over the ratio of 200, at 210 to 670, because the delay cells that the eco put beside those pins had left the nets into the partition without a diode. The release therefore has six antenna violations that its sign-off does not show, and they are listed in ``signoff/pending`` (``partition_antennas``) with the two that remain. ``top_final_19`` (``runs/top_final_19_partition_antennas.rst``) gives those nets diodes and leaves two of them over the ratio.

``make signoff`` timed and measured the layouts with the scripts of 046ef9f, which read the measurement's constraints ahead of its parasitics and all corners in one session. The hold figures of the measurement therefore read 0.022 and 0.012 ns at the partition's fast corner where sign-off reads 0.026 and 0.025 ns. The scripts were changed after the release to time one corner a session (``runs/hold_buffers_final_18.rst``), on the same databases.

The notes of both release runs name two omissions of the sign-off command itself: the kit's extra rules were not run, because the release has over 10,000 cells, and density was not checked. Neither was run by the project either.
