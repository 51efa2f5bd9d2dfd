Partition final 11: the row merge's overlap compare off the merge step
======================================================================

``pair_final_10`` missed setup by 0.371 ns at the slow corner, on 151 endpoints, from a lane's
``segment_word`` registers to its entry registers::

   u_row_merge.lane[0].segment_word[16]/Q       2.654
   ... row and column comparators, touch       5.951
   ... hit mask, lowest label, target          8.612
   u_row_merge.lane[0].entry[11].entry_box[22]/D   10.095   slack -0.3713

The first 3.3 ns of the path was the compare of the step's run against the earlier runs of its
word (row difference, column reach), which depends on ``segment_word`` alone. The word holds
from edge 4 to edge 9 of the lane's schedule, and run 0 has no earlier run, so the compare can
be made in the cycle before each step and registered (``pair_hit``, e343ac5). The step still
masks the hits with the runs already taken and with its own run's valid bit.

With that alone the worst path moved to the merged bounding box, a chain of four
compare-and-select stages after the step select, and the clock tree stage read +0.001 ns. Two
more changes followed, judged at placement and at the tree:

- f457b77: the touched boxes are combined as a tree of minimum and maximum stages, and the
  step's own run joins at the last level. yosys ``equiv_induct`` proved it equal to the chain.
- 0486427: the label and box selects take the registered hits of taken runs (``taken_hit``),
  without the current run's valid bit and the step's earlier mask. The valid bit reached the
  box tree at 3.4 ns through the step select's fanout, and the selects' results are used only
  when the run is valid. In step *k* the hits hold no run from *k* on.

``tests/proofs/row_merge.sby`` task ``touch_ahead`` proves the RTL of 0486427 equal to the
RTL of f2dbc72 at every output in every cycle, by k-induction at depth 2 with the kit's SRAM
model, under the rule that crossings come at least three core cycles apart (372 s). The same
proof fails at the outputs when the hits are registered a cycle late. The benches of both
levels pass unchanged.

=====================  ===============  ==================  ==================  ============
stage                  pair_final_10    e343ac5 (stopped)   f457b77 (stopped)   pair_final_11
=====================  ===============  ==================  ==================  ============
placement, setup       -0.234 ns        -0.126 ns           -0.150 ns           -0.144 ns
clock tree, setup      -0.252 ns        +0.001 ns                               +0.003 ns
global route, setup    -1.085 ns                                                -0.158 ns
global route overflow  1,097                                                    948
routed, setup / hold   -0.591 / -0.005                                          +0.079 / +0.025
sign-off, setup        -0.3713 ns                                               +0.0785 ns
sign-off, hold         +0.057 ns                                                +0.0295 ns
=====================  ===============  ==================  ==================  ============

The routed database met setup and hold, so the eco kept it unchanged (36 s) and one antenna
round found no violation. The whole build took 63 minutes. ``signoff run signoff/cse_pair.toml``
on it::

   SIGNOFF PASS cse_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path now runs from a lane's ``label`` registers through the segment box select
and the box tree to an entry register (``u_row_merge.lane[1].label[17]`` to
``entry[8].entry_box[2]``, +0.0785 ns). The gated entry registers' clock still arrives about
0.28 ns before the launching registers' clock. The logic cells came to 19,766 (19,628) and the
cell area to 391,976 um2 (408,445), because the repair that the old path needed is gone.
