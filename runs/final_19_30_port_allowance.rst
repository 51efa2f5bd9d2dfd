Crossings at the ports' allowed difference: pair_final_19 and top_final_30
==========================================================================

The integration notes let the chip bring ``clk_bx`` and ``clk_core`` to their ports up to 0.1 ns apart, either way. Both levels' ``func`` SDC now give every check between the two clocks that difference as inter-clock uncertainty (f3f45b0), the top's global route and both levels' eco set the same lines and the ``func`` file's scan input delays in their session (f3f45b0, 82e62ba), and flat timing judges every check between the two clocks at every corner with it (161ecb8). Every build here ran by ``make`` in a fresh clone on this machine, at the flow's pinned thread counts.

Before: top_final_29
--------------------

``pair_final_18`` and ``top_final_29`` were built again by ``make`` from 8279111. The top's global route (-0.018 / +0.081 ns, 1,373 hold buffers) and routed timing (+0.304 / +0.021 ns) are those recorded for ``top_final_29``. Read with the top's ``func`` SDC of f3f45b0, ``make measure-flat`` fails: func hold -0.0075 ns at the fast corner, from ``clk_bx`` to ``clk_core``, with every allowance item passing; from ``clk_core`` to ``clk_bx`` +0.427 ns. ``make measure-flat-allowance-bad``, which times the crossings with the clocks' own uncertainty alone, fails on the allowance at the fast corner both ways, as it must.

The first partition build: pair_eco_07
--------------------------------------

The partition built with f3f45b0 (``pair_eco_07``) gave its crossing flops four delay cells and met setup +0.020 / hold +0.006 ns in the flow, but its sign-off failed func hold by 0.059 ns (fast) at ``u_pair_capture.source_word[108]/SCD`` from ``scan_in[1]``. In the ``func`` SDC the scan inputs are launched by ``clk_core``, so that input is a check between the two clocks, while the flow SDC, which the eco reads, times them from ``clk_scan`` alone. 82e62ba adds the ``func`` file's two scan input delays in the eco and the top's global route. The top built on ``pair_eco_07``'s views was stopped in its clock tree stage.

After: pair_final_19 and top_final_30
-------------------------------------

The partition's eco (82e62ba) found five flops under its margin and put a delay cell ahead of each: ``crossing_tag[0]`` (-0.009 ns) and ``crossing_tag[2]`` (-0.022 ns) an ``sg13g2_dlygate4sd3_1``, ``source_word[108]/SCD`` (-0.052 ns), ``crossing_tag[3]`` (+0.142 ns) and ``crossing_valid`` (+0.063 ns) an ``sg13g2_dlygate4sd1_1``. Ten nets were routed again with no router marker, and the flow's extraction gave the crossings +0.037 ns at worst, setup +0.020 and hold +0.006 ns. ``source_word[108]`` got the smallest cell alone, since its setup was already under the eco's 1 ns with it (review finding C42). With the sign-off's extraction the partition's own timing gives its crossings +0.153 ns (``crossing_valid``) and +0.030 ns (``source_word[108]``) of hold at the fast corner.

The top was built from synthesis on ``pair_final_19``'s views. Its global route gave -0.018 / +0.079 ns with 1,390 hold buffers (3.76%), and its route +0.331 / +0.006 ns with the flow's extraction, so the eco kept the routed database and the antenna stage found nothing to do.

==========================================  ===================================  ===================================
figure                                      ``pair_final_18``, ``top_final_29``  ``pair_final_19``, ``top_final_30``
==========================================  ===================================  ===================================
partition sign-off, setup / hold            SIGNOFF PASS, +0.011 / +0.015 ns     SIGNOFF PASS, +0.011 / +0.014 ns
top sign-off, setup / hold                  OPEN on mutants, +0.304 / +0.021 ns  OPEN on mutants, +0.331 / +0.006 ns
flat setup (func, slow)                     +0.011 ns                            +0.011 ns
flat hold (fast), with the allowance        -0.0075 ns (miss)                    +0.006 ns
flat hold ``clk_bx`` to ``clk_core`` (fast) -0.0075 ns                           +0.069 ns (``u_fcmd.capture_number[0]``)
flat hold ``clk_core`` to ``clk_bx`` (fast) +0.427 ns                            +0.501 ns (``u_pair3`` ``source_word[108]``)
trunk pins ``clk_core`` (slow)              0.051 ns (miss)                      0.022 ns
trunk pins ``clk_scan``, ``clk_bx`` (slow)  0.016, 0.018 ns                      0.038, 0.004 ns
flat skew ``clk_core``, ``clk_scan`` (slow) 0.625, 0.699 ns                      0.611, 0.696 ns
top insertion ``clk_core``, ``clk_scan``    2.940, 2.971 ns                      2.946, 2.977 ns
top mutants                                 24 of 30, six survivors              24 of 30, the same six
==========================================  ===================================  ===================================

The flat hold of +0.006 ns at the fast corner is the top's own path from a frame buffer SRAM to ``u_buffer.g_buffer[1].pack[268]``, within ``clk_core``. ``make measure`` passed every figure, and ``make checks`` passed with every bad case caught. The flat ``clk_scan`` sinks reach 3.225 ns (slow), outside the plan's 3.2 ns window, which is reported and not judged.

Not run on these layouts
------------------------

- ``make measure-bad`` (``measure-flat-allowance-bad`` ran on ``top_final_29`` only) and ``make views`` did not run with the builds. Both ran later on the same stage outputs (below). ``make measure-views`` ran on ``pair_final_19``'s views and passed at every corner, the views at most 0.029 ns optimistic (hold, slow corner, ``cfg_wdata[1]``).
- ``make measure-flat`` with the allowance left out was not run on ``top_final_30``; the bad case stands for it.

Later runs on the same layouts
------------------------------

These ran in the clone that built ``pair_final_19`` and ``top_final_30``, at 161ecb8, whose layout inputs are those of the builds, and every stage stamp was up to date.

- ``make views`` wrote both hand-off folders. Only the hand-off stages ran.
- ``make measure-bad`` caught all 11 of its bad inputs, ``measure-flat-allowance-bad`` among them.
- ``signoff run signoff/cse_top.toml --only mutants`` (signoff 1.6d), the retry of the ``tool:`` row, again gave 24 of 30 caught against 26, with the same six survivors (4, 16, 18, 24, 26 and 31), and 19 of 20 in control logic with survivor 99 (``u_ring.u_ack_sync.stage2`` stuck at 0 in ``!ack_seen``).

