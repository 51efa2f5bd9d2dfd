Top detailed route 09: first router pass on the thinner fences
==============================================================

The placement of ``top_grt_08`` (selection fence at a utilization of 0.14, merge at 0.15,
global-route overflow 102) was given one pass of the detailed router
(``detailed_route -droute_end_iter 0``, 6 threads, 10.7 minutes) to see whether the thinner
fences lower the router's markers. They hardly did::

   [INFO DRT-0199]   Number of violations = 46911.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   5971      0    162      0    935      0    148
   Recheck             23      0   4403      0   1912      0   2809      0    776
   Short                0     23  18318     49   4331     10   6045     16    970

The marker report holds 27,247 markers, against 27,743 in ``top_route_07``:

=========================  ===============  ===============
area, Metal2 / Metal4      top_route_07     top_route_09
=========================  ===============  ===============
selection fence            8,090 / 3,591    7,982 / 3,306
merge fence                5,356 / 1,436    5,179 / 1,366
frame fence and buffers    2,432 / 442      2,470 / 755
lane                       876 / 403        1,115 / 363
strip south of the stack   769 / 252        514 / 15
violations after pass 0    50,200           46,911
=========================  ===============  ===============

The densest markers (1,240 to 1,340 per 100 by 250 um) still lie at y 2,750 to 3,250 um and
x 1,000 to 1,200 um. The cell area counted in the same bins on the global-route database explains
why. The selection's cells sit there at 27% to 32% of the area, the placement density of 0.30,
while the north and south ends of its fence hold 10% to 22%. Inside a fence the placer packs
the cells at its target density and leaves the rest of the fence to filler, so a taller fence
moved the crossbars without thinning them. The next placement lowers the density itself and
holds back half of Metal2 at global routing (``top_grt_10``). No later pass was run.
