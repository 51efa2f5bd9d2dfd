Top global route 05: frame-buffer logic fenced, wider margins at the column's ends
==================================================================================

Three changes followed from the overflow map of ``top_grt_04``:

- The frame buffers' own logic and the formatter are fenced beside the buffers (x 888 to
  1,269 um, from the buffers' south halo to the top of the core). The cells that drive the
  buffers' pins join ``u_buffer`` through the pin stand-ins of the turned macros.
- The fast-command decode is fenced in the lane at the east mouth of the channel where
  ``fe_fcmd`` enters, at its mean height.
- The margin north and south of the column is four rows (15.12 um) instead of one, so that
  the ``scan_out`` nets of ``u_pair0`` and the ``scan_in`` nets of ``u_pair3`` have tracks
  between the partitions' edges and the strip. The die grows to 1474.08 x 5322.24 um.

The overflow over the partitions' ends and of the fast-command decode went, and Metal3 fell
from 797 to 61. The total rose to 2,291, since the wiring grew by 16% (6.09 to 7.05 m) and
the vertical layers took it:

=========================  ===================  ===================
figure                     top_grt_04           top_grt_05
=========================  ===================  ===================
overflow (Metal2 to 5)     2,163                2,291
Metal2 / 3 / 4 / 5         914 / 797 / 450 / 2  1,399 / 61 / 831 / 0
global-route wiring        6,087,592 um         7,051,737 um
setup, slow (estimate)     -0.826 ns            -2.002 ns
setup TNS, slow            -2.2 ns              -31.3 ns
hold, fast (estimate)      -0.118 ns            -0.066 ns
hold buffers               721 (2.21%)          505 (1.55%)
=========================  ===================  ===================

The strip's overflow (1,495) now lies in one band, y 3,000 to 3,500 um, in the lower half
of the selection's fence. The cut at y 3,297.6 um carries 1,892 of 2,250 vertical tracks:
the selection's own wiring (1,094), its kept list on the way north to the frame buffers
(203), and the merge's output keys coming in from the south (266). The inputs and outputs
of the selection cross it from end to end, so only its own wiring can be thinned, by a
lower utilization of its fence.

The worst setup paths end at ``ser_data``. The output registers stay beside the east ports at
mid-height, and the formatter is now fenced 1 to 1.5 mm north of them, so the wire lies on
the formatter's multiplexer path (-2.00 ns) instead of the register-to-port path.

The west band held 380 of the 456 front-end port buffers more than 20 um from their ports
(up to 445 um), and their nets ran along the band and over the partitions' edges (519 over
the partitions). With fewer cells left outside the fences, the placer's routability loop
inflated them by 5.6% of the area, against 0.5% in ``top_grt_04``, and the band's buffers
spread along it. No detailed route was run on this placement.
