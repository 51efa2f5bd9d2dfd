Release 1.5: make signoff's steps from a clean checkout of 138a499
==================================================================

Release 1.5 is commit 138a499, the repaired RTL with the flat closure and the ports' allowed difference between ``clk_bx`` and ``clk_core``. A fresh clone of that commit, with an empty ``build/`` folder, ran the five steps of ``make signoff`` from 15:40 to 19:46 on 2026-12-28. The steps were started one by one by a script rather than by ``make signoff`` itself, so that the partition's sign-off ran beside the top's build, and the measurement's bad cases beside the scan and four-state checks. HOME was not emptied. Beside those steps, once each level's build had finished, ``signoff run --release`` ran on it with its own ``--out``, and ``make views`` built the hand-off folders. The block is not signed off, because the top's mutant check is open. That row is a ``tool:`` row in ``signoff/pending``. The partition passes its sign-off and its release bars, and every figure of the project's own scripts passes.

Both levels came out as ``pair_final_19`` and ``top_final_30``. The final databases, GDS files (the partition's date-cleaned cell and the top's), synthesized and final netlists of both levels are identical files to those builds (sha256). The top's SPEF differs only in its date line. So the measurements of ``pair_final_19`` and ``top_final_30`` in the README are the release's.

Steps
-----

==================== ====== ==========================================================================
step                 result cause
==================== ====== ==========================================================================
signoff-pair         pass   SIGNOFF PASS cse_pair, 30 checks, the record of figures among them
signoff-top          fail   SIGNOFF OPEN cse_top, 30 checks pass, mutants open (24 of 30, bar 26)
signoff-measure      pass   every figure, the kit's antenna deck on the whole top included
signoff-measure-bad  pass   all 11 bad inputs caught
signoff-checks       pass   scan shift, scan capture and four-state on both final netlists, and their five broken cases fail
==================== ====== ==========================================================================

The failure is the row of ``signoff/pending`` at the release commit. The partition took 60 minutes from synthesis to its three timing views (detailed routing 2,179 s) and its sign-off 13 minutes. The top took 81 minutes from synthesis to GDS (clock tree 1,174 s, detailed routing 2,290 s) and its sign-off 36 minutes, beside the top's release run. The eco and the antenna stage of the top found nothing to do and routed nothing.

Sign-off
--------

======== ================================== ========== ========= ===============================================
level    verdict                            setup (ns) hold (ns) open
======== ================================== ========== ========= ===============================================
cse_pair SIGNOFF PASS, 30 passed            +0.011     +0.014    none
cse_top  SIGNOFF OPEN, 30 passed            +0.331     +0.006    mutants: 24 of 30 against 26 (19 of 20 control)
======== ================================== ========== ========= ===============================================

Both runs passed the record of figures against ``runs/signoff.csv``, which had been renewed on ``pair_final_19`` and ``top_final_30``. The top's mutant check left the same six survivors (4, 16, 18, 24, 26, 31) undecided, so the ``tool:`` row stays.

``signoff run signoff/cse_pair.toml --release`` gave SIGNOFF PASS with 30 checks. ``signoff run signoff/cse_top.toml --release`` gave SIGNOFF FAIL with 30 checks passing and the mutant check failed, since a release admits no open item.

The project's own scripts
-------------------------

=================================================== ============================= ============
figure                                              measured                      limit
=================================================== ============================= ============
partition utilization                               53.93%                        52% +- 2
top ``clk_core`` skew / insertion (slow)            0.414 / 2.946 ns              0.6 / 3.0
top ``clk_scan`` skew / insertion (slow, shift)     0.458 / 2.977 ns              0.6 / 3.0
flat ``clk_core`` skew / insertion (slow)           0.611 / 3.150 ns              0.8 / 5.1
flat ``clk_scan`` skew / insertion (slow, shift)    0.696 / 3.225 ns              0.8 / 5.1
top clock-tree pins over 0.22 ns (slow)             none, worst 0.213 ns          0
flat setup / hold                                   +0.011 / +0.006 ns            0
flat hold ``clk_bx`` to ``clk_core`` and back, fast +0.069 / +0.501 ns            0, with 0.1 ns
hold buffers: partition, top, flat                  1.21%, 3.73%, 1.88%           8%, 10%, 10%
trunk pins apart, slow: ``clk_core``, ``clk_scan``  0.022 / 0.038 ns              0.05
kit's antenna deck, diodes on each step's layers    no marker in 31 rules         200
=================================================== ============================= ============

The flat ``clk_scan`` sinks reach 3.225 ns (slow), outside the plan's 3.2 ns window, which is reported and not judged.

Hand-off views
--------------

``make views`` wrote the hand-off folders of both levels in the same clone and ended without error: for each level the GDS, the LEF, Liberty and SPEF at the slow, typical and fast corners, the netlist with and without supply pins, and the SDC of ``func`` and ``shift``. Each Liberty view was written in a session with its one corner loaded. None of these files is committed.

Not checked
-----------

The notes of both sign-off runs say that density was not checked in the DRC check, and the project does not check it either. ``make measure-views`` did not run in the release clone; it ran on ``pair_final_19``'s views, the same files, in the run of ``runs/final_19_30_port_allowance.rst``.
