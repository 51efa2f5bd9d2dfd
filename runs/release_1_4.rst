Release 1.4: make signoff from a clean checkout of abb5eed
==========================================================

Release 1.4 is commit abb5eed. A fresh clone of that commit, with an empty ``build/`` folder and an empty HOME, ran ``make signoff`` once, from 06:09 to 10:57 on 2026-12-27. Then ``signoff run --release`` ran on each level of that clone, each with its own ``--out``, and ``make views`` built the hand-off folders. The block is not signed off, because the top's mutant check is open. That row is a ``tool:`` row in ``signoff/pending``. The partition passes its sign-off and its release bars, and every figure of the project's own scripts passes.

Both levels came out as ``pair_final_16`` and ``top_final_27``. The final databases, GDS and netlists of both levels are identical files to those builds (sha256), although ``top_final_27`` was built by hand at four threads and the release at the flow's six. So the measurements of ``top_final_27`` in the README are the release's.

Steps
-----

``make signoff`` runs five steps and reports each. It ended with ``signoff: 4 passed, 1 failed``:

===================  ======  ==========================================================================
step                 result  cause
===================  ======  ==========================================================================
signoff-pair         pass    SIGNOFF PASS cse_pair, 30 checks, the record of figures among them
signoff-top          fail    SIGNOFF OPEN cse_top, 30 checks pass, mutants open (24 of 30, bar 26)
signoff-measure      pass    every figure, the kit's antenna deck on the whole top included
signoff-measure-bad  pass    every bad input caught
signoff-checks       pass    scan shift, scan capture and four-state on both final netlists, and their broken cases fail
===================  ======  ==========================================================================

The failure is the row of ``signoff/pending`` at the release commit. The partition took 70 minutes from synthesis to its three timing views (detailed routing 2,788 s) and its sign-off 13 minutes. The top took 84 minutes from synthesis to GDS (clock tree 1,170 s, detailed routing 2,554 s) and its sign-off 34 minutes. A route trial of four threads shared the machine for most of that time. The eco and the antenna stage of the top found nothing to do and routed nothing.

Sign-off
--------

========  ===================================  ============  ==========  =============================================
level     verdict                              setup (ns)    hold (ns)   open
========  ===================================  ============  ==========  =============================================
cse_pair  SIGNOFF PASS, 30 passed              +0.162        +0.054      none
cse_top   SIGNOFF OPEN, 30 passed              +0.334        +0.015      mutants: 24 of 30 against 26 (19 of 20 control)
========  ===================================  ============  ==========  =============================================

Both runs passed the record of figures against ``runs/signoff.csv``, which had been renewed on ``top_final_27`` (2,522 excepted endpoints). The top's mutant check drew the same 30 mutants as at releases 1.1 to 1.3 and left the same six survivors (3, 16, 18, 23, 25, 31) undecided, so the ``tool:`` row stays.

``signoff run signoff/cse_pair.toml --release`` gave SIGNOFF PASS with 30 checks. ``signoff run signoff/cse_top.toml --release`` gave SIGNOFF FAIL with 30 checks passing and the mutant check failed, since a release admits no open item.

The project's own scripts
-------------------------

=====================================================  ===========================  ==========
figure                                                 measured                     limit
=====================================================  ===========================  ==========
partition utilization                                  53.21%                       52% +- 2
top ``clk_core`` skew / insertion (slow)               0.402 / 2.869 ns             0.6 / 3.0
top ``clk_scan`` skew / insertion (slow, shift)        0.402 / 2.895 ns             0.6 / 3.0
flat ``clk_core`` skew / insertion (slow)              0.571 / 3.047 ns             0.8 / 5.1
flat ``clk_scan`` skew / insertion (slow, shift)       0.635 / 3.140 ns             0.8 / 5.1
top clock-tree pins over 0.22 ns (slow)                none, worst 0.211 ns         0
flat setup / hold                                      +0.162 / +0.015 ns           0
hold buffers: partition, top, flat                     1.45%, 2.21%, 1.65%          8%, 10%, 10%
kit's antenna deck, diodes on each step's layers       no marker in 31 rules        200
trunk pins apart, widest clock (slow / typ / fast)     0.048 / 0.042 / 0.035 ns     0.05
=====================================================  ===========================  ==========

At the release commit the clock script printed the trunk's pin arrivals and judged nothing on them. The judgment that came after the release (8b7a2ed) was run on the release's clock figures: every clock passes at every corner, ``clk_bx`` at 0.048 ns (slow) being the closest. Its bad case, three delay cells ahead of ``u_pair0``'s ``clk_core`` pin, was caught on the release's layout. The trunk's latest pin comes at 0.912 ns (``clk_core``, slow), over the plan's share of 0.9 ns, which is reported and not judged.

Hand-off views
--------------

``make views`` wrote the hand-off folders of both levels in the same clone and ended without error: for each level the GDS, the LEF, Liberty and SPEF at the slow, typical and fast corners, the netlist with and without supply pins, and the SDC of ``func`` and ``shift``. None of these files is committed.

Not checked
-----------

The notes of both sign-off runs say that density was not checked in the DRC check, and the project does not check it either.
