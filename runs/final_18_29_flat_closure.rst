Flat timing closed: pair_final_18 and top_final_29
==================================================

``make measure`` on ``pair_final_17`` and ``top_final_28`` missed flat setup by 0.028 ns, flat hold by 0.008 ns and the trunk's partition pins by up to 0.006 ns. The two timing misses had causes that neither level's own timing could see, and both were mended in the flow. ``pair_final_18`` is ``pair_final_17``'s route with the new eco, and ``top_final_29`` is the top built again from its clock tree on ``pair_final_18``'s views. Both were built by ``make`` in a clone that held the stage outputs of ``pair_final_17`` and ``top_final_28``, so each stage whose inputs changed ran again and the others were kept.

Flat hold at the partition's crossing
-------------------------------------

The worst flat hold path ran inside ``u_pair1``, from ``u_pair_capture.source_tag[2]`` (``clk_bx``) to ``crossing_tag[2]`` (``clk_core``), whose hold is checked at the coincident edge. The partition times both clocks from its pins together and gave the path +0.078 ns. At the top the two clocks reach ``u_pair1``'s pins through separate trunks, and at the fast corner ``clk_core`` came 0.082 ns after ``clk_bx``, late against early (trunk arrivals 0.380 to 0.420 ns for ``clk_bx`` and 0.418 to 0.462 ns for ``clk_core``). Flat, the path had -0.008 ns.

::

   0.000    0.000   clock clk_bx (rise edge)
   1.158    1.158   clock network delay (propagated)
   0.129    1.287 v u_pair1/u_pair_capture.source_tag[2]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_1)
   ...
   1.380    1.380   clock network delay (propagated)     (clk_core)
           -0.008   slack (VIOLATED)

The partition's eco now gives every ``clk_bx`` to ``clk_core`` path with less than 0.15 ns of hold slack a delay cell ahead of its flop (e88fe85). On ``pair_final_17``'s route it found two, ``crossing_tag[2]`` at 0.078 ns and ``crossing_tag[0]`` at 0.091 ns, put an ``sg13g2_dlygate4sd1_1`` ahead of each and routed 4 nets again in 291 s with no router marker. Extracted again, the crossings' worst hold is 0.167 ns, and setup (+0.020 ns) and hold (+0.006 ns) are as before, so the eco's database was kept.

Flat timing also lacked the partition's own exception. The capture registers' hold check moves back two core cycles in the partition's constraints, and flat timing, which read the top's file alone, checked them at the coincident edge (``capture_word[9]`` at -0.002 ns). Each multicycle path of the partition's file of the mode is now set on every instance (b5f2903, 5b0b6ce).

Flat setup at the north partition's scan input
----------------------------------------------

The worst flat setup path ran from the port ``scan_in[7]`` into ``u_pair3``'s first chain element, in ``func``. ``u_pair3``'s ``scan_in`` pins lie on its north edge, which faces the die edge with no row beside it, so the top's port buffer stood at the partition's east side and the delay cell that keeps the pin's hold at its west side, 406 um from the pin. The delay cell drove that wire with a 0.70 ns edge. The view times the input from a 0.03 ns edge, so the partition's own delay cell behind the pin, which took 0.879 ns from the slow edge, counted for less there. The top read +0.368 ns for the path through the view, and flat timing -0.028 ns.

::

   4.158    7.065 ^ input external delay
   1.092    8.303 ^ input3807/X (sg13g2_buf_1)                 0.218 pF, 1.373 ns edge
   1.053    9.356 ^ macro_hold_4999797/X (sg13g2_dlygate4sd1_1) 0.110 pF, 0.696 ns edge
   0.879   10.235 ^ u_pair3/hold4606/X (sg13g2_dlygate4sd3_1)
           -0.028   slack (VIOLATED)

The top's global route now gives each partition input on a north or south edge whose driver lies over 50 um away an ``sg13g2_buf_8`` beside that driver (3d9d88f, 28b614d). In ``top_final_29`` these are the 14 of ``u_pair3``'s 16 ``scan_in`` pins whose drivers stand at the partition's sides. A partition's ``scan_out`` drives the next one's ``scan_in`` straight across the channel and is left alone.

The first route of the top on the new views
-------------------------------------------

The first build from the clock tree, ``top_route_29``, met setup by 0.158 ns but missed hold by 0.0004 ns (fast) at ``u_buffer.g_buffer[0]``'s ``A_DIN[3]``, which had +0.031 ns at global route. Its setup leaves no room for the delay cell that other macro inputs get. The eco's full repair then stopped in ``repair_design`` on RSZ-0074, at a net of the route stage's diodes, which have no global route, and a repair that routed would have taken the trunk up again (review finding C27). The top's global route therefore repairs hold to 0.08 ns instead of 0.03 ns (39507f3), and the top was routed again from global route as ``top_final_29``.

=======================  ==================  ==================
global route             ``top_route_29``    ``top_final_29``
=======================  ==================  ==================
setup (slow)             -0.014 ns           -0.018 ns
hold (fast)              +0.031 ns           +0.081 ns
hold buffers             1,291 (3.49%)       1,373 (3.72%)
=======================  ==================  ==================

Results
-------

Both levels were signed off and measured on the final databases with the sign-off's extraction.

=====================================  ===================================  ===================================
figure                                 ``pair_final_17``, ``top_final_28``  ``pair_final_18``, ``top_final_29``
=====================================  ===================================  ===================================
partition setup / hold                 +0.012 / +0.015 ns                   +0.011 / +0.015 ns
partition sign-off                     SIGNOFF PASS, 28 and lock            SIGNOFF PASS, 29
top setup / hold                       +0.284 / +0.001 ns                   +0.304 / +0.021 ns
top sign-off                           FAIL on crossings, mutants           OPEN on mutants, 29 pass
flat setup (func, slow)                -0.028 ns                            +0.011 ns
flat hold (func, fast)                 -0.008 ns                            +0.021 ns
flat setup at ``scan_in[7]``           -0.028 ns                            +0.547 ns
flat hold, ``clk_bx`` to ``clk_core``  -0.008 ns                            +0.092 ns
trunk pins ``clk_core`` (slow)         0.056 ns (miss)                      0.051 ns (miss)
trunk pins ``clk_scan`` (slow)         0.052 ns (miss)                      0.016 ns
trunk pins ``clk_bx`` (slow)           0.009 ns                             0.018 ns
top ``clk_core`` skew, insertion       0.437, 2.944 ns                      0.399, 2.940 ns
top ``clk_scan`` skew, insertion       0.458, 2.975 ns                      0.467, 2.971 ns
flat skew ``clk_core``, ``clk_scan``   0.657, 0.712 ns                      0.625, 0.699 ns
hold buffers, partition, top, flat     1.19%, 3.59%, 1.83%                  1.19%, 3.69%, 1.86%
top mutants, all and control           24 of 30, 19 of 20                   24 of 30, 19 of 20
=====================================  ===================================  ===================================

Every figure of ``make measure`` passes but one: the trunk's ``clk_core`` pins are 0.051 ns apart at the slow corner (``u_pair1`` 0.816 ns, ``u_pair2`` 0.868 ns), against 0.05 ns. The typical and fast corners pass (0.043 and 0.037 ns), and so do ``clk_bx`` and ``clk_scan`` at every corner. In ``top_final_28`` the late half's shared ``clk_core`` segment measured 932 ohm against 691 ohm for the other half, in steps of about 40 ohm where trunk nets swap tracks (review finding C29). ``top_final_29``'s trunk was not traced, and nothing in the flow was changed for it. Flat timing set the partition's one ``func`` multicycle path on each of the four instances, and its worst setup path is the partition's own worst (``u_row_merge.lane[1].label[8]`` to ``u_bend_correlator.sum_column[6]``, +0.011 ns in every instance). The north-edge driver gives ``u_pair3/scan_in[7]`` a 0.10 ns edge, and the partition's delay cell behind it now takes 0.659 ns.

The top's routed timing with the flow's extraction was setup +0.304 ns and hold +0.021 ns, so the eco kept the routed database and the antenna stage found nothing to do: neither routed, and the trunk stays as the route stage left it. Scan shift, capture and four-state pass on both final netlists, and every bad case of ``make checks`` and ``make measure-bad`` fails as it must. ``make views`` wrote both hand-off folders, and ``make measure-views`` passes at every corner, the views at most 0.029 ns optimistic (hold, slow corner).

The chip may bring ``clk_core`` to its port up to 0.1 ns after ``clk_bx`` (doc/integration.rst, Clocks), which no check models (review finding C41). A flat run of ``top_final_29`` at the fast corner with ``clk_core``'s source latency 0.1 ns later gives -0.0075 ns at ``u_pair2/u_pair_capture.crossing_valid`` and +0.0082 ns at the top's own worst crossing (``u_fcmd.capture_number[3]``), where the ports together give +0.0925 and +0.1082 ns.

Not done
--------

- The trunk's ``clk_core`` pins miss their 0.05 ns by 0.001 ns at the slow corner.
- The chip's allowed 0.1 ns between the ``clk_core`` and ``clk_bx`` ports is not in the constraints of either level, nor in the eco's margin (C41).
- The eco stage does not stop when a crossing stays under its margin (C42), and the top's eco cannot make a full repair (C47).
- The configuration bus's partition inputs still see edges over 1 ns, for which the views are optimistic in setup (C43). Their setup has a whole extra core period.
