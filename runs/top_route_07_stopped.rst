Top detailed route 07: stopped after three passes
=================================================

The placement of ``top_grt_06`` (global-route overflow 531) was routed with the full
``flow/scripts/top_route.tcl``, which now runs the router to its end, repairs antennas and
extracts the routed wires. The violations did not fall steeply, so the router was stopped
at the start of its fourth pass, after 41 minutes on 6 threads. No routed database was written.

=====  ==========  ========  =========================================
pass   violations  time      largest classes
=====  ==========  ========  =========================================
0      50,200      13.4 min  Metal2 short 20,231, Metal2 spacing 6,374
1      38,203      13.4 min  Metal2 short 20,702, Metal2 spacing 8,640
2      35,422      12.0 min  Metal2 short 18,528, Metal2 spacing 7,693
=====  ==========  ========  =========================================

Pass 0 was repeated in a session of its own to write its marker report, and it ended on the
same 50,200. Its 27,743 markers lie almost all in the strip, in the fenced logic:

=========================  =======  =======  =======
area                       Metal2   Metal3   Metal4
=========================  =======  =======  =======
selection fence            8,090    1,543    3,591
merge fence                5,356    902      1,436
frame fence and buffers    2,432    304      442
lane                       876      119      403
strip south of the stack   769      166      252
over the partitions        0        41       0
=========================  =======  =======  =======

The densest markers (1,500 to 1,600 per 100 by 250 um) lie at y 3,000 to 3,250 um and x 1,000
to 1,200 um, where the global route's cuts through the selection were 80% full and its
overflow sat. The global route therefore overstates what the detailed router can use on
Metal2 inside the fenced crossbars, whose cells bring many pins to a small area, and an
overflow of a few hundred there hides tens of thousands of markers. The next step is to
spread the selection and the merge further over the strip south of the stack and to give
Metal2 a larger global-route adjustment, judged again by pass 0 of the router.
