Top global route 04: merge and frame selection fenced
=====================================================

In ``top_grt_03`` the merge and the frame selection lay side by side as two columns about 2.4 mm
tall, and their crossbar select lines took some 70% of the vertical tracks at every cut between
y 2,200 and 2,800 um. Global placement now fences each of them as a block across the strip
(``flow/scripts/top_fences.tcl``, sourced by ``gpl.tcl`` when the settings name fences). The
selection lies under the frame buffers' halo and the merge south of it, each sized from its
cells at a fence utilization of 0.22, below the placement density of 0.30. A lane of 50 um at
the partitions' east edge stays outside the fences for the stub input and configuration
registers. The flat netlist keeps module names only on registers, so every other cell joins
the module whose registers alone its output cone reaches. The fences bind global placement
only and are removed before legalization, so repair can put buffers inside them.

Two faults of the placer had to be worked around. It counts every placement blockage of the
die as fixed area inside each fence, so the frame buffers' halos made the selection's fence
read 153% full (``GPL-0301``); the halos are lifted while it runs and laid down after. It
also needs each fence's own utilization, pin density included, below the target density::

   fence: u_select 8550 cells 106429 um2 in 888.56 2846.34 1470.24 3681.72
   fence: u_merge 8625 cells 123677 um2 in 888.56 1878.66 1470.24 2846.34
   [INFO GPL-1016] Region 'u_select_fence' placement finished at iteration 876

The overflow fell from 9,738 to 2,163. Of the rest, 1,003 lie over the partitions, where the
abstracts leave no tracks:

- 16 ``scan_out`` nets of ``u_pair0`` run from its south edge to the strip along a margin of
  one row, and ``scan_in`` of ``u_pair3`` turns through port buffers placed in the strip
  (about 620 together);
- two outputs of the fast-command decode, which the placer drew into the west band beside the
  ``fe_fcmd`` port buffers, cross ``u_pair1`` to the strip (220).

The strip keeps 1,026 on the vertical layers in one band, y 3,000 to 3,250 um, at the foot of
the selection's fence. The cut there carries the selection's own wiring (910 tracks), the
merge's output keys (373) and about 300 tracks of frame-buffer logic. That logic, some 1,900
cells that drive the buffers' pins, was pushed out of the fences to the south end of the strip
(y 1,000 to 2,000 um), 1.7 mm from the buffers, and its nets cross the whole stack.

=========================  ===================  ===================
figure                     top_grt_03           top_grt_04
=========================  ===================  ===================
overflow (Metal2 to 5)     9,738                2,163
Metal2 / 3 / 4 / 5         4,926 / 1,116 /      914 / 797 /
                           3,675 / 21           450 / 2
setup, slow (estimate)     -0.332 ns            -0.826 ns
setup TNS, slow            -2.6 ns              -2.2 ns
hold, fast (estimate)      -0.154 ns            -0.118 ns
hold buffers               1,251 (3.78%)        721 (2.21%)
=========================  ===================  ===================

The worst setup path ends at ``u_merge.out_keys[261]``, whose last gate drives a 530 um wire
with a 2.75 ns slew that repair left in place. Every other endpoint is within -0.23 ns. The
worst hold misses at the fast corner (-0.118 ns, -1.99 ns in total) are scan hops between the
two buffers' ``pack`` registers, where the launching tree is 0.39 ns early. No detailed route was run on
this placement.
