Release 1.1: make signoff from a clean checkout of ce1b205
==========================================================

Release 1.1 is commit ce1b205. A fresh clone of that commit, with an empty ``build/`` folder and an empty HOME, ran ``make signoff`` once, from 13:14 to 17:08 on 2026-12-26. Then ``signoff run --release`` ran on each level of that clone, each with its own ``--out``. The block is not signed off. The partition passes its sign-off and its release bars. The top's sign-off is open on its mutant check, and the project's own scripts fail on the top's clock transition, flat ``clk_scan`` skew and the kit's antenna deck.

Both levels came out as ``pair_final_13`` and ``top_final_21``, the layouts recorded from the working checkout. The synthesized netlists, the placed, tree, balance (top) and detailed-route databases, the final DEF, database, netlist and GDS of each level, and the partition's Liberty and LEF views are identical files; since 1.0 the GDS files carry no time stamps. The extracted SPEF files differ only in their ``*DATE`` line. The global-route databases of both levels differ in their bytes from the working checkout's, while the detailed-route databases written from them are identical; the cause was not looked for.

Steps
-----

``make signoff`` runs five steps and reports each. It ended with ``signoff: 3 passed, 2 failed``:

===================  ======  ==========================================================================
step                 result  cause
===================  ======  ==========================================================================
signoff-pair         pass    SIGNOFF PASS cse_pair, 30 checks, the record of figures among them
signoff-top          fail    SIGNOFF OPEN cse_top, 30 checks pass, mutants open (24 of 30, bar 26)
signoff-measure      fail    clock transition at 11 of the top's clock-tree pins (``clock_slew``), flat ``clk_scan`` skew 0.802 ns (``flat_timing``), seven nets over the kit's antenna ratio (``partition_antennas``)
signoff-measure-bad  pass    every bad input caught
signoff-checks       pass    scan shift, scan capture and four-state on both final netlists, and their broken cases fail
===================  ======  ==========================================================================

Every failure is a row of ``signoff/pending`` at the release commit. The partition took 44 minutes from synthesis to its three timing views (detailed routing 1,666 s) and its sign-off 11 minutes. The top took 86 minutes to GDS (clock tree 1,288 s, balance 502 s, detailed routing 2,367 s), and its sign-off 22 minutes. Another clean-clone build shared the machine's cores from 14:03, so these times are longer than the flow needs alone.

Sign-off
--------

========  ===================================  ============  ==========  =============================================
level     verdict                              setup (ns)    hold (ns)   open
========  ===================================  ============  ==========  =============================================
cse_pair  SIGNOFF PASS, 30 passed              +0.159        +0.049      none
cse_top   SIGNOFF OPEN, 30 passed              +0.278        +0.022      mutants: 24 of 30 against 26 (19 of 20 control)
========  ===================================  ============  ==========  =============================================

Both runs passed the record of figures against ``runs/signoff.csv``, so every recorded figure came back. The top's mutant check drew the same 30 mutants as before and left the same six survivors (3, 16, 18, 23, 25, 31) undecided; it proved two others equivalent. The row stays a ``tool:`` row.

``signoff run signoff/cse_pair.toml --release`` gave SIGNOFF PASS with 30 checks (the bench 12 of 12, coverage, and the mutants with 28 of 30 and 17 of 20). ``signoff run signoff/cse_top.toml --release`` gave SIGNOFF FAIL with 30 checks passing and the mutant check failed (24 of 30 caught against 26, 19 of 20 in control logic), since a release admits no open item. Both runs' notes say that the kit's extra rules were not run, because the release has over 10,000 cells, and that density was not checked.

The project's own scripts
-------------------------

``signoff-measure`` ran ``make measure`` on the final layouts of the clone. Its figures are those of ``pair_final_13`` and ``top_final_21`` in the README, as the layouts are the same:

================================================  ===========================  ==========
figure                                            measured                     limit
================================================  ===========================  ==========
partition utilization                             53.25%                       52% +- 2
top ``clk_core`` skew / insertion (slow)          0.417 / 2.866 ns             0.6 / 3.0
top ``clk_scan`` skew / insertion (slow, shift)   0.491 / 2.928 ns             0.6 / 3.0
flat ``clk_core`` skew (slow)                     0.570 ns                     0.8
flat ``clk_scan`` skew (slow, shift)              0.802 ns                     0.8
top clock-tree pins over 0.22 ns (slow)           11, worst 0.613 ns           0
flat setup / hold                                 +0.159 / +0.017 ns           0
hold buffers: partition, top, flat                1.50%, 3.79%, 2.12%          8%, 10%, 10%
kit's antenna deck, diodes on each step's layers  7 nets, 200.3 to 235         200
================================================  ===========================  ==========

Every other figure of the scripts passed, and every bad case of ``signoff-measure-bad`` failed as it must.

Hand-off views
--------------

After the two release runs, ``make views`` wrote the hand-off folders of both levels in the same clone and ended without error: for each level the GDS, the LEF, Liberty and SPEF at the slow, typical and fast corners, the netlist with and without supply pins, and the SDC of ``func`` and ``shift``. None of these files is committed.

After the release
-----------------

The clock-transition and flat ``clk_scan`` misses have their causes traced (``signoff/pending``), and the changes after the release address them; they are not part of 1.1. The notes of both release runs name what the sign-off command itself left out: the kit's extra rules were not run, because the release has over 10,000 cells, and density was not checked. Neither was run by the project either.
