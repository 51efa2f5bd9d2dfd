Top route 10: the first complete route of the top
==================================================

The slot crossbars of ``stub_merge`` and ``frame_select`` gave every output slot every input key,
and with 24,014 logic cells the top's selection band did not route in detail (46,911 markers
after one router pass, ``top_route_09``). Both modules are now compare-exchange networks:
odd-even merges of the four sorted lists, and a keep-15 selection of the kept list against the
reversed crossing followed by a bitonic merger of 16. Each exchange is decided a cycle ahead from
5-bit comparisons between the lists, so the stages are registers and multiplexers. The bench,
coverage and the mutant check passed unchanged (24 of 30 caught).

A first version compared on every level. Placed, each comparison drove about 50 multiplexer bits
through a chain of small repair buffers and a four-level stage missed by 3.68 ns, though the
placement routed globally with an overflow of 7 at fences of 0.45 and a density of 0.55
(``top_grt_11``). The version that was routed has no comparison in the network's levels.

=====================================  ===============  ===============
figure                                 top_route_01     top_route_10
=====================================  ===============  ===============
logic cells, buffers apart             24,014           20,295
flops                                  3,426            3,373
placement density, merge fences        0.30, 0.14       0.55, 0.45
global-route overflow                  92,609           22
router markers after passes 0 to 7     36,740 (1 pass)  20,888, 10,644,
                                                        10,029, 452, 22,
                                                        15, 15, 0
after the antenna round                                 3,809, 443, 329,
                                                        1, 1, 0
route stage                                             32 minutes
=====================================  ===============  ===============

The top's registers were capped at a mean of 2.80 ns at the slow corner, below the partitions'
3.188 ns, and reached 2.360 to 3.370 ns (mean 2.765) after the tree, with the partition clock
pins at 1.387 to 1.731 ns. The spread of 1.01 ns exceeds the 0.6 ns limit and the late end the
3.0 ns limit. Sign-off of the routed top (``top_final_10``, on the views of ``pair_final_09``,
whose pins equal those of ``pair_final_07`` on which the top was built)::

   PASS routing, grid, ir, crossings, clocks, equiv, gatesim, bench, coverage, power
   OPEN slack: setup -11.269 ns on u_pair0/scan_out[1] into stub_held[311]/SCD in func
   OPEN electrical: 70 slew and 69 capacitance pins, two clock buffers over fanout 8
   OPEN antenna: 5 nets; OPEN lvs: 414 wires touching the frame buffers' inner Metal1

The worst setup paths run from the partitions' scan outputs into the scan data pins of the top's
stub registers, which the func mode still times. Hold misses by 0.091 ns (slow, func) and by up
to 0.365 ns in shift on ``fe3_word[71]`` into ``u_pair3``. The kit's DRC deck result is in
signoff/pending.

A trial exception on the func mode's scan data pins (``set_false_path -to [get_pins */SCD]``,
backed by the sign-off's equivalence at scan_en 0) took the worst func setup from -11.269 to
-3.248 ns, which is then the partition-to-partition scan link ``u_pair3/scan_out[1]`` to
``u_pair2/scan_in[1]``, but it also removed the bound on the ring's crossings into scan data
pins (``constrained`` failed), so it was not kept (``top_final_10`` with ``--only slack,sdc,
exceptions,constrained,electrical``).
