Partition eco 06: only the changed nets are routed again
========================================================

The eco stage repairs the routed partition and then routes only the nets whose pins changed, or
whose cells were resized or moved. Every other net keeps the router's own wires. The result is kept
only where, extracted again, it gains with no router marker, as before.

Until now the stage destroyed the wires of every signal net and routed the partition again from a
new global route. On the routed database of ``pair_final_07`` that took 23,456 nets through twelve
passes (14 min 44 s of detailed routing at 8 threads) and came back at -0.443 ns of setup against
-0.231 ns routed, so the stage kept the routed database.

Cause
-----

The wires that the router reads as diagonal (``DRT-1010``, as in ``pair_eco_03``) are made by the
eco's own extraction. The router stores each segment of a net as a path of its own, and a segment
that ends on an SRAM pin or a port on the die edge has a truncated end (extension 0).
``extract_parasitics`` orders every net's wires into one path, so the last jog into such a pin
becomes a turn onto a point with an extension. The router's reader looks for a turn only ahead of a
plain point, so it joins the two segments into one diagonal segment. Read straight from the routed
database, no net gives a diagonal, both in a script that repeats the reader's walk and in a route
with no extraction in the session. After the extraction, 700 nets do: 663 on SRAM pins and 37 on
ports. The ordered wire of the strip SRAM's ``A_ADDR[1]`` ends::

   pt [610560, 649320]
   pt [610560, 649380]
   pt_ext [609210, 649380, 0]
   iterm u_strip_store.u_strip_sram.u_macro/A_ADDR[1]

and the route of the changed nets stopped in its first pass::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(609.21, 601.23) end=(611.52, 600.18), layer Metal3 on net net319

Fix
---

Before the extraction, the eco copies each net's wires into the net's second (global) wire. After
the repair, the touched nets lose both, and every other net gets its copy back, unordered. The
global route stays incremental, so only the touched nets need new guides, and the detailed route
starts from the kept wires. The eco's database is written before the final extraction, since the
antenna stage routes it again. As a check, 20 nets on SRAM inputs of the routed database lost their
wires with no extraction in the session, and the detailed route converged in four passes (88, 24,
5, 0 markers) and 254 s at 4 threads, with 17 nets given new wires.

Two repairs were changed so that the routed eco gains:

* The repair timed the nets that it made with no parasitics at all (``EST-0027``). A fanout buffer
  that ``repair_design`` put on a 9-load net was sized for no wire and, once routed, drove 0.29 pF
  at 1.85 ns of slew. These nets now take global-route estimates, set ahead of the extraction so
  that every other net keeps its extracted wires. Placement estimates had given the same net
  0.18 pF where the route had 0.46 pF.
* Each SRAM input with less than ``macro_hold_margin`` (0.15 ns) of hold slack gets one delay cell
  beside its pin, outside the halo, the smallest of ``dlygate4sd1``, ``sd2`` and ``sd3`` that
  reaches the margin. At 0.05 ns the lane 0 segment SRAM's ``A_DIN[8]`` met hold in the eco and
  missed by 0.011 ns once routed, because the repair had split its flop's output net and the flop's
  output became 0.068 ns faster.

Results
-------

All figures are the flow's extraction with the sign-off corner scales of ``pair_extraction_01``,
the constraints with the 1.2 ns transition limit, and 4 threads. On the routed database these give
sign-off's hold at all three corners, and setup 7 ps better than sign-off.

=================================  =====================  ==============================
figure                             routed database        eco
=================================  =====================  ==============================
setup, slow (WNS, TNS)             -0.566 ns, -31.9 ns    -0.374 ns, -17.5 ns
endpoints missing setup, hold      201, 5                 147, 0
hold, slow                         -0.007 ns              0.183 ns
hold, typical                      -0.025 ns              0.099 ns
hold, fast (TNS)                   -0.051 ns (-0.107 ns)  0.050 ns (0)
pins over 1.2 ns slew              636                    34
fanout, capacitance misses         3, 2                   0, 0
new or resized cells                                      407
delay cells at SRAM inputs                                135 (2,047 um2)
nets routed again                                         946 of 23,583
nets with their wires unchanged    23,583                 22,371
router passes, markers                                    7 (5,054 after the first), 0
detailed route, whole stage                               545 s, 676 s
antenna stage                                             18 diodes, 0 markers, 299 s
=================================  =====================  ==============================

Of the 1,212 existing nets whose wires changed, 655 had their pins changed by the repair and 557
were moved by the router around them. 290 nets are new. The incremental global route gave new
guides to 3,069 nets whose wires were kept. The delay cells are 72 ``sd1``, 15 ``sd2`` and 48
``sd3``, and hold repair added one buffer besides them. The antenna stage read the eco's database
with no ``DRT-1010``, found 15 nets and routed its 18 diodes with no marker left.

The trials on the same routed database, in the order they were run, with the stage's verdict:

===================================  ======  =======  ========  =========  ======  ======  ======
eco routing                          nets    passes   markers   route      setup   hold    kept
===================================  ======  =======  ========  =========  ======  ======  ======
every net, new global route          23,456  12       0         884 s (8)  -0.443  -0.030  routed
changed nets, wires as extracted     179     stopped  DRT-1010
changed nets, wires put back         179     7        0         310 s      -0.913  0.043   routed
same, placement estimates            237     10       0         308 s      -0.065  0.044   eco
transition limit, scaled extraction  817     36       0         697 s      -2.042  0.037   routed
same, global-route estimates         745     7        0         653 s      -0.364  -0.011  eco
same, 0.15 ns margin at SRAM inputs  946     7        0         545 s      -0.374  0.050   eco
===================================  ======  =======  ========  =========  ======  ======  ======

The first row is the stage of ``pair_final_07`` at 8 threads. The first four rows use the nominal
extraction and the constraints without the transition limit, on which the routed database read
setup at -0.231 ns and hold at -0.055 ns. The last three read it at -0.566 and -0.051 ns. In rows
two to six the SRAM inputs took delay cells only below 0.05 ns of hold slack. The 817-net trial was
run twice, with the same result.

Not checked
-----------

The eco's database did not go through the final stage or sign-off, so sign-off's view of it,
DRC, LVS and antennas in the GDS are unknown. The stage was run by hand with the variables of
``make pair-eco`` at 4 threads, not through make at its 8. The hold-buffer area report was not run
on the eco's database. The 34 pins over the slew limit and the 147 endpoints missing setup are
open.
