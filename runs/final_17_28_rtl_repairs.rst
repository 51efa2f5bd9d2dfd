RTL repairs and their layout: pair_final_17 and top_final_28
=============================================================

Five faults in the RTL and one check that could not fail were mended in 7feed7e and ca69ce5, and both levels were laid out again from the mended RTL by ``make`` in a fresh clone (``pair_final_17``, ``top_final_28``). The layout's inputs are those of ca69ce5. The later commits change only benches, case files, proofs, checks and documents, which no stage of the flow reads.

Faults and mends
----------------

=============================================  =============================================================  ===========================================================
fault                                          mend                                                           test that fails without the mend
=============================================  =============================================================  ===========================================================
a ``LABEL_LIMIT`` write landing between two    each lane registers the limit with the crossing's tag, at      ``cse_pair_tb +test=label_limit_race``: on e1c20b9, 11
merge steps split a crossing's runs between    edge 3, and its four merge steps use that copy                 errors, two or three clusters where one or four were due
the old and the new value
a ``WINDOW`` write gave a crossing the old     the correlator registers each group's width beside its         ``+test=window_race``: on e1c20b9, 4 errors, magnitudes 0,
offset with the new width                      offset and ``MODPOS`` sum, at edge 9                           2, 6 and 12, or 0 alone
``rst_ring_n`` falling just after a pass       ``ring_req`` clears at the ring edge after a ring reset, and   ``cse_top_tb +test=ring_reset_pass``: on e1c20b9, the 17
cleared ``ring_req`` before the core saw it,   at once only while the core domain is in reset too             writes with the reset before the first core edge read back
and the write was lost                                                                                        0x0004, due 0x009f
a core reset between edges changed the         the core side resets synchronously from ``u_live_sync``, a     ``a_answer_at_edges`` fails in ``+test=core_reset_answer``
inputs of the answer registers, which have     copy of ``rst_core_n``; answers stored in the two edges        (1253.858 ns) and ``+test=ring_core`` (914.760 ns) when
no reset, between edges                        before that copy shows the reset become status 2; the          put into e1c20b9's controller; ``core_reset_answer`` fails
                                               acknowledge waits three edges after an answer                  12 times on 7feed7e's controller (status 0 after the reset)
assertions failed in a legal scan session      every functional assertion is off from the rise of             ``+test=scan_session`` at both levels: on e1c20b9,
                                               ``scan_mode`` until its domain's next reset                    ``strip_store.a_one_access`` (partition) and
                                               (``cse_check_enable``)                                         ``frame_select.a_kept_sorted`` (top) fail in the first shift
``a_load_once`` restated the tracker's own     ``a_load_once`` counts the loads between two ``clk_bx`` edges  ``make capture-bad`` (``clk_bx`` 1 ns late): the new
definition and held whatever the clocks did    and fails on a crossing loaded twice, not at all, or at the    assertion fails at core edge 19; e1c20b9's passes
                                               coincident edge
=============================================  =============================================================  ===========================================================

The first form of the core-side mend (7feed7e) kept the state machine running for the two edges that the synchronized reset takes, so a request to the top's registers whose reset fell in that time got status 0. ``core_reset_answer``, which places a reset at three offsets within every cycle from before the pass to after the acknowledge, found it, and ca69ce5 mends it. On e1c20b9's RTL ``core_reset_answer`` passes at the ports, since the race between edges cannot show in a zero-delay run, which is why the assertion carries that check.

Every bench run of both levels passes on the mended RTL (partition 10 runs, top 11), coverage is 100% of lines and branches at the partition and 98.7% and 97.9% at the top, and the partition's runs pass on its synthesized and final netlists from three random starts and from all ones.

Partition
---------

``pair_final_17`` was built in 1 h 40 min from synthesis to views. Detailed routing took 4,092 s against 2,788 s for ``pair_final_16``, with bench builds and runs sharing the machine. The eco stage found routed setup +0.020 ns and hold +0.006 ns and kept the routed database, and the antenna stage routed one round with no router violation.

====================  ======================  ======================
figure                ``pair_final_16``       ``pair_final_17``
====================  ======================  ======================
logic cells           19,766                  19,854
flops                                         2,550 (76 more)
cell area             384,477 um2             389,592 um2
setup (sign-off)      +0.162 ns               +0.012 ns
hold (sign-off)       +0.054 ns               +0.015 ns
verdict               SIGNOFF PASS, 30        SIGNOFF PASS, 28 and the lock check
====================  ======================  ======================

The worst setup path is the label merge's box select into the correlator's column sum (``u_row_merge.lane[1].label[8]`` to ``u_bend_correlator.sum_column[6]``, slow corner). The registered limit and widths added 76 flops and moved the placement, and nothing was tuned for the new netlist. The sign-off run was made with ``--record``, which renewed the partition's rows of ``runs/signoff.csv``, and its lock check, which had found no copy of the locked limits beside the clone, passed when run again on its own with them in place.

Top
---

``top_final_28`` was built on ``pair_final_17``'s views in 2 h 20 min from synthesis to GDS (clock tree 2,143 s and its balance stage 727 s, detailed routing with the diodes of the first route's session 4,296 s), with the proofs sharing the machine for the first hour. Global routing gave setup -0.014 ns at a frame-buffer SRAM input. Routed, setup was +0.283 ns and hold +0.001 ns (fast), so the eco stage kept the routed database, and the antenna stage found no net near the ratio and routed nothing, which leaves the trunk as routed (review finding C27).

=============================  =========================  =========================
figure                         ``top_final_27``           ``top_final_28``
=============================  =========================  =========================
logic cells (buffers apart)    20,295 (``top_final_19``)  20,790
setup / hold (sign-off)        +0.334 / +0.015 ns         +0.284 / +0.001 ns
``clk_core`` skew, insertion   0.402, 2.869 ns            0.437, 2.944 ns
``clk_scan`` skew, insertion   0.402, 2.895 ns            0.458, 2.975 ns
trunk pins, widest (slow)      0.048 ns (``clk_bx``)      0.056 ns (``clk_core``)
flat setup / hold              +0.162 / +0.015 ns         -0.028 / -0.008 ns
flat skew ``clk_core``         0.571 ns                   0.657 ns
flat skew ``clk_scan``         0.635 ns                   0.712 ns
mutants                        24 of 30, 19 of 20         24 of 30, 19 of 20
=============================  =========================  =========================

The sign-off, run with ``--record``, ended SIGNOFF FAIL: 28 checks passed, the mutant check was open on its ``tool:`` row, and ``crossings`` failed on one unlisted crossing, the new clear path from ``u_core_reset_sync.stage2`` (``clk_core``) to ``u_ring.ring_req`` (``clk_ring``). Its SDC bound was in place, but ``signoff/cse_top.toml`` had no ``[[crossing]]`` entry for it. The entry was added (scheme ``other``, with the reason of doc/constraints.rst), and ``signoff run --only crossings`` then passed, 8 of 8. The whole run was not repeated. The same six mutants survive, now numbered 4, 16, 18, 24, 26 and 31, and the row in ``signoff/pending`` names them so. The project's proofs of all six pass again on the repaired RTL (README).

Misses of the project's measurements
------------------------------------

``make measure`` on the two final layouts fails three of its judgments, and nothing has been changed for them yet.

- Flat setup is -0.028 ns (``func``, slow) from ``scan_in[7]`` through the top to ``u_pair3/u_bend_correlator.group_shift[60]``, the first element of that partition's chain 7 in this stitch. The path is an idle scan hop in ``func``, and the partition's own timing of ``scan_in`` meets its 5.5 ns budget.
- Flat hold is -0.008 ns (``func``, fast) from ``u_pair1/u_pair_capture.source_tag[2]`` to ``crossing_tag[2]``, and -0.002 ns to ``capture_word[9]``. Flat, ``clk_bx`` reaches the crossing flops 0.150 ns after ``clk_core`` (slow) against 0.118 ns in the partition's own tree, and the partition's own hold margin is +0.015 ns.
- The trunk's partition pins spread 0.056 ns for ``clk_core`` (slow), 0.053 ns (typical) and 0.052 ns for ``clk_scan`` (slow), against 0.05 ns. ``u_pair0`` (south) is now the latest and ``u_pair2`` the earliest, where ``top_final_27`` had the north half late. The cause was not traced.

The flat ``clk_scan`` sinks reach 3.240 ns (slow), outside the plan's 3.2 ns window, which is reported and not judged.

Not done
--------

- No ECO was made for the three misses above. The flat hold miss needs hold buffers inside ``u_pair1``'s crossing registers or a smaller spread of the top's two clocks at that partition, and the setup miss a faster hop from ``scan_in`` to the first chain element.
- The proof ``touch_ahead``, which compares the row merge with that of f2dbc72, does not close its induction on the repaired RTL, since the repaired row merge takes ``LABEL_LIMIT`` once for each crossing where f2dbc72's reads it in every step. It stands for 0486427 only.
- ``make views`` was not run on these layouts.
