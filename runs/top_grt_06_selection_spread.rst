Top global route 06: selection spread, output registers and band buffers held in place
=====================================================================================

Three changes followed from ``top_grt_05``:

- The selection's fence is sized at a utilization of 0.17 instead of 0.22, so it grows from
  835 to 1,077 um in height and the merge moves south by the same amount.
- The frame fence also holds ``ser_data`` and ``ser_strobe``. The top's flat registers now
  take their own names as modules, and their input logic follows them by its output cone.
- The buffers of the west-edge ports are fixed level with their ports while the placer runs
  and released for legalization after. No port buffer now lies more than 20 um from its port.

::

   fence: frame 6886 cells 123174 um2 in 888.56 3693.06 1268.72 5307.12, utilization 0.201
   fence: u_select 8550 cells 106429 um2 in 888.56 2615.76 1470.24 3693.06, utilization 0.170
   fence: u_merge 8625 cells 123677 um2 in 888.56 1648.08 1470.24 2615.76, utilization 0.220
   fence: command 235 cells 5049 um2 in 838.56 2430.54 888.56 2891.70, utilization 0.219

=========================  ===================  ===================
figure                     top_grt_05           top_grt_06
=========================  ===================  ===================
overflow (Metal2 to 5)     2,291                531
Metal2 / 3 / 4 / 5         1,399 / 61 / 831 / 0 329 / 6 / 196 / 0
global-route wiring        7,051,737 um         7,120,800 um
setup, slow (estimate)     -2.002 ns            -0.222 ns
setup TNS, slow            -31.3 ns             -0.75 ns
hold, fast (estimate)      -0.066 ns            -0.037 ns
hold buffers               505 (1.55%)          579 (1.77%)
=========================  ===================  ===================

Of the 446 overflow of the first global route, 414 lie in the strip on the vertical layers,
y 3,000 to 3,400 um and x 840 to 1,000 um. That is the lane beside ``u_pair2`` and the west
edge of the selection's fence, where the lane's pass-through wiring meets the selection's.
Over the partitions 32 remain. The incremental route after repair ended at 531.

The worst setup endpoints are ``u_merge.out_keys[37]`` (-0.222 ns) and four more within
-0.09 ns, two of them the 16-bit status counters of ``u_ring``, which now lie in the lane and
south of the stack. At placement the counters were at -0.768 ns, and the repair at the clock
tree stage recovered them. The only hold miss at the fast corner is ``ring_in[5]`` to
``u_ring.rx_high[5]`` in shift (-0.037 ns). The placer's routability loop inflated the cells
outside the fences by 10.1% and reverted to its least congested iteration, as in
``top_grt_05``.

The detailed route of this placement is ``top_route_07``.
