Partition route 05: balanced registers and no stacked buffers
=============================================================

The worst setup paths of ``pair_route_04`` ran from the row merge's ``segment_word`` registers
to the lane's ``entry_box`` registers and entry clock gates. Two things besides the logic cost
them time. The launch registers hang on the ungated branch of the tree, which the tree builder
had put behind four delay buffers after the core clock mux, so they were clocked 0.43 ns after
the gated capture registers::

   clkbuf_leaf_97_core_clk_regs/X ... 2.107   (ungated launch)
   u_row_merge.lane[0].entry[10].u_entry_gate.u_gate/GCLK ... 1.661   (gated capture)

Global-route repair had also stacked six ``buf_8`` in a row at one spot (0.11 ns each, with no
wire between them) on the same path. The clock-tree stage now takes delay buffers out of the
chain after the mux until the ungated and gated registers' mean arrivals are within half a
buffer (three of four came out), and the global-route stage takes out every buffer whose only
load is another buffer within 20 um (24 of them), then repairs by sizing alone.

===========================================  =================  =================
figure (slow corner, flow extraction)        pair_route_04      pair_route_05
===========================================  =================  =================
ungated / gated register mean                2.086 / 1.897 ns   1.886 / 1.887 ns
register spread, slow / fast                 0.472 / 0.303 ns   0.299 / 0.217 ns
setup after the tree                         -0.378 ns          -0.149 ns
hold buffers at the tree                     292                196
setup, global-route estimate                 -1.066 ns          -0.664 ns
overflow                                     723                636
setup, routed and extracted                  -0.398 ns          -0.207 ns
setup TNS, routed and extracted              -32.8 ns           -0.363 ns
hold, routed and extracted                   0.016 ns           -0.002 ns
router markers                               0                  0
===========================================  =================  =================

Three endpoints still miss. The worst is a row-merge label decode whose ``nand2_1`` drives a
715 um net to the correlator (328 fF, 3.0 ns slew). That net has no buffer from the clock tree
on: the gate at y 310 um and its load at y 1,024 um stand in the same row-merge channel, and no
repair of any stage buffered it. A rerun with the sizing round's buffer-removal move switched off
and ``repair_design`` once more after hold repair (``pair_route_06``) routed to the same
database, with the same three endpoints at the same slacks. Long nets like this one need
buffering by length before routing, which no stage yet asks for.

The eco repaired the extracted database to +0.031 ns setup and +0.051 ns hold with 64 new or
resized cells, then routed all 23,328 nets again from a new global route and came back at
-0.625 ns setup and -0.016 ns hold. The eco stage now compares the two extractions and keeps
the routed database, as it did here (``pair_eco_05``). The antenna stage left no antenna net.
Neither database was run through sign-off.
