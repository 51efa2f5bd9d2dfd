Partition clock tree 03: lane fences at 70% overfill the channel
================================================================

Each row-merge lane was fenced at global placement in its own half of the channel between the
segment SRAMs, centred on their height, at 70% utilization (45,055 and 44,656 um2 of cells in
two fences of 96 x 673 um). The fences bind global placement only. Placement repair then added
3,376 buffers for slew and fanout, and the clock tree and its repair added clock buffers and
476 more, most of them in or beside the channel, which no longer held them. Every
legalization at the tree stage moved cells far from the lanes:

==========================  ==================  ==================
legalization                average (um)        max (um)
==========================  ==================  ==================
detailed placement (dpl)    4.2                 157.9
after the tree              10.4                186.5
after setup repair          12.7                228.7
after hold repair           4.9                 149.2
==========================  ==================  ==================

Merge cells of lane 0 that sat within 40 um of each other after placement ended up to 350 um
apart, some in the capture band west of the ping SRAM (``_36783_`` from 240.5, 619.9 to 45.6,
461.2 um). Their nets reached 0.1 to 0.2 pF on ``o21ai_1`` and ``nand3_1`` drivers, at up to
2.8 ns of slew, and the tree stage read -10.7 ns before repair and -15.6 ns after it on lane 0's
entry registers (TNS -2,568 ns), against -0.736 ns at placement (``pair_place_10``). The run was
stopped before global routing.

The lane logic needs about 90,000 um2, and the 185 um channel offers 238,000 um2, so fences
that hold it at mid-height leave no room for the buffers that repair and the tree add later.
The next run keeps the fences at 45% (each lane over its half of the channel, about 1,090 um
tall), which separates the lanes in x but does not shorten them in y.

Stacked lanes (pair_grt_09)
---------------------------

The lanes were then fenced one above the other across the channel's full width, lane 0 south
and lane 1 north of the SRAMs' mid-height, at 55% (185 x 446 and 185 x 438 um). Placement
improved to -0.602 ns (TNS -51.4 ns) and the tree stage read -0.972 ns (TNS -81.0 ns), with
no explosion. Global routing, however, overflowed by 4,781 (Metal5 2,450, Metal4 965,
Metal3 896, Metal2 470), against 636 for ``pair_route_07``, mostly as horizontal congestion over
the ping and pong SRAM columns at y 300 to 900 um. The channel between the SRAMs held
121,813 um2 of cells over the SRAMs' height after the tree, a density of 0.82, against 0.49 in
the east band. Legalization at the tree stage moved cells up to 182 um, some across the ping
SRAM into the capture band, and their nets now cross the column::

   violation type: Horizontal congestion
     srcs: net:net1598 net:net1585 net:u_row_merge.lane\[1\].entry\[10\].entry_box\[3\] ...
     comment: capacity:0 usage:5 overflow:5
     bbox = (136.8000, 885.6000) - (144.0000, 892.8000) on Layer -

The run was stopped during global-route repair. Neither fence layout gives the lanes a compact
region: the lanes need about 90,000 um2 and the buffers that repair adds, and a channel of
185 um holds that only over most of the core's height. The next run places the lanes without
fences in the wider channel.
