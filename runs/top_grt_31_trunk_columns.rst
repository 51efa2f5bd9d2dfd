top_grt_30 and top_grt_31: every north-south trunk net drawn in a column of its own clock
=========================================================================================

Working builds in a copy of ``top_final_27``'s build, each from its balance stage
``4_1_balance.odb``, with the top's global route and route stages run by hand at four threads. The
scripts of ``top_grt_31`` are the release's with ``runs/top_grt_31_trunk_columns.patch`` applied to
``flow/scripts/top_grt.tcl``, ``top_reports.tcl`` and ``top_route.tcl``. ``top_grt_30`` was an
earlier state of the same patch with one column for each clock. Neither change is in the flow.
Pin arrivals are the flow's extraction of the route stage (``5_2_route_*.spef``), the mean of early
and late arrival at the partitions' clock pins, from a probe script that loads one corner. On
``top_final_27`` that probe reads 0.038, 0.048 and 0.022 ns at the slow corner, as ``make measure``
does on sign-off's extraction (0.039, 0.048 and 0.022 ns).

Cause
-----

Along ``top_final_27``'s trunk the north half comes late in the last two nets before the pins.
For ``clk_bx`` the branch to ``u_pair2`` takes 0.097 ns against 0.059 ns to ``u_pair1`` (slow),
and for ``clk_core`` the shared segment ``north_2`` takes 0.068 ns against 0.045 ns for
``south_2``. The routes show why. Where two trunk nets run side by side over the same rows, the
detailed router swaps their tracks about every 50 um, at its workers' edges, through a pair of
Metal3 or Metal5 vias. The cut layers are 20 ohm a cut in the kit's technology LEF, so each swap
costs about as much as 150 um of the trunk's Metal4. ``clk_bx``'s branch to ``u_pair2`` has 26
vias and 865 ohm in sign-off's slow SPEF, the branch to ``u_pair1`` 10 vias and 534 ohm, and
``clk_core``'s ``north_2``, which the global router left at x = 972 um, 31 vias and 1,054 ohm
against 17 vias and 675 ohm for ``south_2``.

Change tried
------------

After global routing every trunk net that runs north or south (the twelve branches and the twelve
shared segments) gets guides up to Metal5 at its driver, along a gcell column on Metal4, and back
down at its loads. The three root nets run east and west and stay as the global router left them.
The columns are taken east of the trunk's cells where no supply shape or via reaches Metal4 (the
grid's via stacks take gcell columns 120, 124 and 128), half of each column's Metal4 is held back
from the global route, and the stage stops if the global router's gcells are not 7.2 um from the
die's origin. The route stage writes each trunk net's wire by layer and its vias
(``route_trunk.rpt``).

Runs
----

==============  ============================================  ========================  ==============  ==============
run             columns                                       pins apart (ns), slow     pins apart,     setup / hold
                                                              core / bx / scan          typ / fast      at route (ns)
==============  ============================================  ========================  ==============  ==============
top_final_27    the twelve branches in column 123             0.038 / 0.048 / 0.022     0.042 / 0.035   +0.334 / +0.015
top_grt_30      one for each clock (121, 122, 123)            0.143 / 0.029 / 0.025     0.123 / 0.107   +0.338 / +0.009
top_grt_31      two for each clock, shared segments and       0.042 / 0.033 / 0.038     0.035 / 0.028   +0.247 / +0.013
                branches apart (121 to 127, 124 passed)
==============  ============================================  ========================  ==============  ==============

The typical and fast columns give the worst clock at that corner. In ``top_grt_30`` the branch to
``u_pair2`` and ``north_2`` of ``clk_core`` shared column 121 over the same rows, and ``north_2``
swapped tracks about every 50 um (63 vias), so that net took 0.11 ns against 0.039 ns for
``south_2``. In ``top_grt_31`` every branch of ``clk_bx`` and ``clk_scan`` routed with 8 vias and
no Metal2, and ``clk_bx``'s pins came within 0.033 ns. The spread moved to the splits, where nine
trunk nets meet on Metal5 within four gcell rows: ``clk_core``'s ``north_2`` still has 22 vias
(15 for ``south_2``), and ``clk_scan``'s ``north_2`` 33 um of Metal2 and 23 vias. The latest pin
came at 0.852 ns (``clk_scan``, slow) against 0.869 ns. Routed setup fell by 0.087 ns, which was not
traced.

Outcome
-------

The worst spread fell from 0.048 to 0.042 ns, but ``clk_scan`` and ``clk_core`` came later in the
north than before, and setup lost 0.087 ns, so the change was not put into the flow, and release
1.4 keeps ``top_final_27``'s trunk. Review findings D1 to D15 on the patch are summarized below.
The larger ones are these. The reserve runs the whole trunk height in every column (D2). A net's
role is taken from its distance to its loads, not from its name (D3). The loads' limits at the
splits leave one row to spare (D6). Nothing judges the trunk after the route stage, and a later
route in a session of its own still takes it up (D8, finding C27). The via count alone shows a jog,
and trunk vias with two cuts would halve the cost of each (D9, D10). The thread count did not
change the route of the release's top, which rebuilt ``top_final_27`` at six threads file for file.
