Partition route 07: repeaters on the longest nets
=================================================

The sign-off of ``pair_final_06`` read 0.71 ns more than the flow's extraction on its worst
path, a ``nand2_1`` driving an unbuffered 715 um net from the row merge to the correlator at
3.4 ns of slew. The kit's limits let that cell drive the net, so no repair buffered it. Three
placements of repair by length were tried on the same placed database:

=====================================  ==========  ==========  =========  =================
repair by length                       buffers     setup       hold       result
=====================================  ==========  ==========  =========  =================
none (pair_route_06)                   0           -0.664 ns   0.031 ns   routed -0.207 ns
400 um, from the clock tree on         672 (tree)  -1.368 ns   -0.033 ns  stopped (pair_grt_07)
400 um, after global-route repair      1,003       -1.153 ns   -0.303 ns  stopped (pair_grt_08)
800 um, before global-route hold fix   156         -0.794 ns   0.031 ns   routed (pair_route_07)
=====================================  ==========  ==========  =========  =================

Setup and hold in the table are the global-route estimates at the slow and fast corners. At
400 um the row merge's wide nets took chains of four or five repeaters at about 0.2 ns each,
and repeaters placed after hold repair broke hold. At 800 um only 150 nets are taken, and the
label decode's net now has a ``buf_8``.

Routed and extracted by the flow, ``pair_route_07`` misses setup by 0.231 ns (TNS -0.278 ns,
three endpoints) and hold by 0.055 ns (TNS -0.100 ns), with no router marker and no antenna
net. The worst setup path is now the enable of a row-merge entry clock gate, and no long-net
path is left among the worst. The eco repaired 71 cells and routed all nets again, to
-0.443 ns setup and -0.030 ns hold, so the eco stage kept the routed database.

Sign-off (``pair_final_07``, ``signoff run signoff/cse_pair.toml`` on this database)::

   SIGNOFF FAIL cse_pair (not signed off): 27 passed; failed: slack, record; open: electrical

=============================  ================  ================
figure (sign-off)              pair_final_06     pair_final_07
=============================  ================  ================
setup, slow corner             -0.916 ns         -0.573 ns
endpoints missing setup        141               200
setup TNS                      -36.5 ns          -31.7 ns
hold, fast corner              -0.002 ns         -0.051 ns
hold, slow / typical           met               -0.007 / -0.025 ns
slew / capacitance pins, slow  25 / 13           14 / 2
DRC markers, antenna nets      0, 0              0, 0
=============================  ================  ================

The slack failure was the hold misses at the slow and typical corners, which had no pending
row, and the record failure was the figures of ``pair_final_06``. Both now have their rows.
The hold misses are one path, ``capture_word[2]`` into the lane 0 segment SRAM's ``A_DIN[2]``.
``scan_in[2]`` reaches logic with no port buffer, which the sign-off's electrical check lists
and which was not traced in this pass.
