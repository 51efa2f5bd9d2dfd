Partition final 06: sign-off of the balanced tree
=================================================

The routed database of ``pair_route_06`` (the same as ``pair_route_05``, balanced registers and
no stacked buffers; the eco's reroute lost setup and was set aside) went through the final stage,
its views and a whole ``signoff run signoff/cse_pair.toml``::

   SIGNOFF FAIL cse_pair (not signed off): 25 passed; failed: antenna, drc, record; open: slack, electrical

The antenna and DRC failures are only the pending rows that no longer match anything: the kit's
DRC deck found no marker (the grid script's fix of the 24 via markers of ``pair_eco_01`` holds)
and no net is over the antenna ratio. LVS, equivalence, the gate-level runs (the new reset-aware
assertions included), crossings, clocks, grid, IR, power and mutants pass. The record failed
against the figures of ``pair_eco_01``, which runs/signoff.csv now replaces.

=============================  ================  ================
figure (sign-off)              pair_eco_01       pair_route_06
=============================  ================  ================
setup, slow corner             -3.529 ns         -0.916 ns
endpoints missing setup        453               141
hold, fast corner              -0.047 ns         -0.002 ns
slew / capacitance pins, slow  109 / 52          25 / 13
antenna nets                   47                0
DRC markers                    24                0
wire length                    1,804,380 um      1,705,081 um
power                          34.93 mW          34.68 mW
=============================  ================  ================

Sign-off reads 0.71 ns more on the worst path than the flow's extraction (-0.207 ns). That path
is a ``nand2_1`` driving an unbuffered 715 um net at 3.4 ns of slew, where the wire's resistance
and slew weigh most. The slew and capacitance misses are the same kind of net. The next build
buffers every net over 400 um from the clock tree on.

The project's clock and floorplan scripts (``scripts/measure/clocks.tcl`` and
``floorplan_figures.tcl``, the partition's half of ``make measure-clocks-level`` and
``measure-floorplan``) were run on the final database with the sign-off extraction. They pass::

   PASS func/clk_core/slow/skew 0.396 ns with SRAM clock pins (0.339 without), at most 0.6
   PASS func/clk_core/slow/insertion 2.156 ns, at most 3.0
   PASS func/clk_bx/slow/skew 0.087 ns with SRAM clock pins (0.087 without), at most 0.6
   PASS utilization/max 50.90% against 52% + 2
   PASS aspect 1.590 (height over width), limits 1.5 to 1.7

The SRAM clock advance is +0.214 to +0.252 ns at the slow corner, within the 0.3 ns cap. The
hold-buffer, flat-timing and scan scripts were not run on this database, since they need a
final top.
