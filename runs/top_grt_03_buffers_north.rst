Top global route 03: frame buffers at the north end
====================================================

The overflow of ``top_grt_02`` (92,609) was traced by cutting the strip every 100 um between
y 1,000 and 4,000 um and counting the global-route guides that cross each cut on Metal2 and
Metal4. Beside the frame buffers the strip had 1,572 vertical tracks, and between y 2,000 and
2,700 um the guides needed 1,720 to 1,856. About 70% of them were the top's own crossbars:
the one-hot slot selects of ``frame_select`` (``kept_lands``, ``new_lands``) and of
``stub_merge`` (``rank == s``), each fanned out to 25 key bits. The partitions' stub words
and ``cfg_rdata`` took under 3%, so top_place_07 had named the wrong nets. The horizontal
layers were at most 41% used.

The frame buffers now stand at the strip's north end (y 3,693 to 5,282 um), so the merge and
frame selection get the strip's whole width (2,250 tracks) at mid-height.

=========================  ===============  ===============
figure                     top_grt_02       top_grt_03
=========================  ===============  ===============
overflow (Metal2 to 5)     92,609           9,738
Metal2 / Metal4 overflow                    4,926 / 3,675
setup, slow (estimate)     -2.490 ns        -0.332 ns
hold, fast (estimate)      -0.730 ns        -0.154 ns
=========================  ===============  ===============

``top_grt_03`` was built on the views of the partition of ``pair_eco_02``. The overflow left is
still too much for detailed routing. ``frame_select`` and ``stub_merge`` lie side by side as
two columns 200 to 250 um wide and up to 2.4 mm tall, and fences that stack them as squarer
blocks across the strip are the next step. Those cells lose their module names in the flat
netlist, so a fence must take its members from their connectivity. No detailed route or
sign-off of this placement was run.
