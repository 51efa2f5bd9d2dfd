Top global route 10: lower placement density, half of Metal2 held back
======================================================================

``top_route_09`` showed that the selection's cells sat at the placement density of 0.30 in
part of its fence, so the density is lowered and the global router holds back half of Metal2
instead of 30%, as the partition does. The fences keep their sizes from ``top_grt_08``.

The placer did not converge below 0.27. At 0.24 it stopped at iteration 320 with
``GPL-0307`` (divergence). At 0.25, with the command fence sized at 0.15, the cells outside
the fences held an overflow of 0.22 up to iteration 5,010, and the step length became
invalid::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

At 0.27 it converged with an inflation of 4.6%. Counted in bins of 100 by 250 um after
detailed placement, the selection's densest band (y 2,750 to 3,250 um) holds 22% to 26% of the
area instead of 27% to 32%.

The first global route overflows by 4,661, nearly all on the vertical layers and in one band
across the whole strip at y 2,750 to 3,000 um, inside the selection's fence::

   Metal2          381058        193641           50.82%             0 /  5 / 2397
   Metal4          815224        367157           45.04%             0 /  4 / 2069
   Total          2988815        862781           28.87%             2 / 10 / 4661

=========================  ===================  ===================
figure                     top_grt_08           top_grt_10
=========================  ===================  ===================
placement density          0.30                 0.27
Metal2 held back           30%                  50%
overflow (Metal2 to 5)     102                  4,661
Metal2 / 3 / 4 / 5         58 / 0 / 42 / 2      2,397 / 195 / 2,069 / 0
global-route wiring        7,043,342 um         7,193,584 um
setup, slow (estimate)     -0.451 ns            -0.629 ns
setup TNS, slow            -1.7 ns              -6.7 ns
hold, fast (estimate)      -0.016 ns            -0.006 ns
hold buffers               888 (2.68%)          976 (2.94%)
router pass 0              46,911               39,813
=========================  ===================  ===================

The worst setup endpoints are ``u_merge.first_behind[35]`` and its neighbours (-0.63 ns). The
incremental route after repair wrote no congestion report, so its overflow is not known.

One pass of the detailed router on this placement (9.7 minutes on 6 threads) ended on 39,813
violations. Metal2 shorts fell from 18,318 to 7,655 and Metal2 spacing from 5,971 to 3,657,
but the wiring that the global router moved up took Metal4, whose shorts rose from 6,045 to
10,911::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        2      0   3657      0    205      0   1690      0    196
   Short                0     18   7655     48   4203     38  10911     16   1416

Of the 25,628 markers in the report, the selection's fence holds 5,444 on Metal2 and 5,830 on
Metal4, and the band at y 2,750 to 3,250 um still has 1,000 to 1,365 per bin from x 1,000 um
east. The band carries more vertical wiring than the strip's width can take on Metal2 and
Metal4 together, so neither the density nor the layer adjustment alone will clear it. The
full detailed route was not started.

The flow's settings stay at those of ``top_grt_08`` (density 0.30, 30% of Metal2 held back),
since this placement raised the global-route overflow to 4,661 and the setup estimate to
-0.629 ns for a pass-0 count that is still ten times too high. The next step is more vertical
wiring in that band: a wider strip, or the selection split into two fences side by side.
