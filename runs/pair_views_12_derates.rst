Partition views 12: derated constraint arcs and the driver's transitions
========================================================================

``make measure-views`` failed on the views of ``pair_final_12``, which read the partition better than
its own timing at both corners that it judged::

   FAIL slow/setup view +0.148 ns against flat timing at cfg_wdata[7] (flat 2.077, view 2.226), at most 0.050
   FAIL slow/hold view +0.204 ns against flat timing at fe_word[70] (flat 1.256, view 1.460), at most 0.050
   FAIL fast/setup view +0.064 ns against flat timing at cfg_wdata[7] (flat 3.211, view 3.275), at most 0.050
   FAIL fast/hold view +0.069 ns against flat timing at fe_word[70] (flat 0.385, view 0.454), at most 0.050

Cause
-----

Two errors add up at the inputs, and the second one alone is larger than the margin at the outputs.

``write_timing_model`` sets the SDC's derates aside while it writes the model, so each setup arc is
the nominal data delay less the nominal clock latency plus the register's setup time, and each hold
arc the reverse. Flat timing takes the late data against the early clock for setup and the late
clock against the early data for hold. At the inputs, the check's group figures with and without
on-chip variation differ by 0.10 to 0.18 ns at the slow corner and 0.04 to 0.07 ns at the fast
corner. The outputs lose nothing here, because the top derates each clock-to-output arc as a cell
delay, by 1.05 late and 0.95 early, which is what flat timing does to the same path inside the
partition.

The views were written without the SDC's driving cells, so the clock pins had an ideal edge, where
flat timing of ``pair_final_12`` gives 0.167 ns of transition at ``clk_core`` behind the
``sg13g2_buf_4`` that the SDC puts there. The clock mux behind the pin is then faster, and the
internal clock arrives early. Without derates the old views read the outputs 0.070 ns better
for setup and 0.065 ns worse for hold at the slow corner (``stub_word[36]``), and the inputs the
other way round by about 0.05 ns.

Fix
---

``flow/scripts/pair_views.tcl`` now does three things in the view session of each corner:

#. A session of its own reads the flow SDC with its drivers and the corner's extraction and writes the
   transition at every input. The view session sets these in place of the drivers, which OpenSTA
   can't remove from a port once set.
#. The model is written as before, from the SDC copy without drivers and port delays, into
   ``build/cse_pair/views/nominal``.
#. Every setup and hold arc of the model is found again from all path ends of its input, at zero
   delay from the capture clock, as ``write_timing_model`` finds it. Without derates the recomputed
   arcs must equal the model's within 1 ps, or the script stops. With derates they are written into
   the view. Clock-to-output arcs and clock-tree paths stay as the model wrote them.

The recomputation matched the model to 0.00001 ns on all 1,212 constraint arcs of each view.
With the derates left on for both passes, the script stopped as it must::

   Error: pair_views_bad.tcl, 149 the margin without derates misses the model's arc bx_resync clk_scan hold rise by more than 1 ps: 0.6831804150175813 against 0.63318

The derates alone lengthen the slow view's setup arcs by 0.098 to 0.335 ns and its hold arcs by
0.097 to 0.195 ns, the most at ``scan_en``. Against the earlier views, with the transitions as well:

=====================================  ====================  ====================  ====================
arcs of the view                       slow (ns)             typical (ns)          fast (ns)
=====================================  ====================  ====================  ====================
setup                                  +0.032 to +0.265      +0.022 to +0.161      +0.021 to +0.102
hold                                   +0.093 to +0.255      +0.064 to +0.156      +0.045 to +0.098
clock-to-output                        +0.062 to +0.091      +0.034 to +0.050      +0.020 to +0.026
clock-tree paths                       +0.062 to +0.091      +0.034 to +0.050      +0.019 to +0.026
=====================================  ====================  ====================  ====================

The views were written by ``make pair-final-views BACKEND_THREADS=2`` from the final database of
``pair_final_12``, which stayed up to date. The slow view written at two threads before the change
was the same file as the one written at eight. The SPEF files equal the sign-off's apart from the
date line.

Result
------

``make measure-views``, which now judges the typical view as well:

======  =====  ============================  ============================
corner  check  earlier views (ns)            views with derates (ns)
======  =====  ============================  ============================
slow    setup  +0.148 (``cfg_wdata[7]``)     -0.016 (``stub_word[51]``)
slow    hold   +0.204 (``fe_word[70]``)      +0.018 (``stub_word[51]``)
typ     setup  +0.094 (``cfg_wdata[7]``)     -0.013 (``stub_word[51]``)
typ     hold   +0.118 (``fe_word[70]``)      -0.013 (``fe_word[10]``)
fast    setup  +0.064 (``cfg_wdata[7]``)     -0.011 (``stub_word[51]``)
fast    hold   +0.069 (``fe_word[70]``)      -0.012 (``fe_word[4]``)
======  =====  ============================  ============================

The typical figures of the earlier views come from the same check run afterwards on the kept copy
of that view. What remains is an internal clock 0.011 to 0.018 ns later in the view than in flat
timing. The model starts the net from ``clk_core`` to its clock mux as a ramp, which adds 0.01 ns
of wire delay and 0.02 ns of slew at the mux, while flat timing carries the driver's waveform. The
inputs' setup and the outputs' hold therefore read up to 0.018 ns better through the view, and the
other two checks as much worse. ``make measure-views-bad`` still fails on the fast view at the slow
corner, and now also on the slow model before its arcs are derated (+0.184 ns at ``fe_word[70]``).

Not checked
-----------

The top's final database is not in this build, so the top has not been timed on the new views. On
them, a top path into a partition input loses the growth of its constraint arc, and a path from an
output loses 1.05 times the longer clock-to-output arc in setup (0.084 ns at the slow corner) and
gains 0.95 times it in hold (0.023 ns at the fast corner). Flat timing, which does not read the views,
meets every boundary path with at least +0.102 ns of setup and +0.048 ns of hold, so through the
new views the top's boundary paths should read at least about +0.086 ns and +0.036 ns. Whether the
top's own worst figures (+0.189 ns and +0.051 ns, the worst hold paths in the merge and the ring
controller) move depends on how close its boundary paths were, which needs the top's database. The top's clock balance reads the views' clock-tree paths, whose midpoint
moves 0.080 ns later at the slow corner and 0.024 ns at the fast corner for ``clk_core``, so a
rebuilt top will delay its own registers by about that much. The placed views of ``make
pair-views`` (CI and early top runs) are written by ``flow/scripts/views.tcl`` and do not carry the
derates.
