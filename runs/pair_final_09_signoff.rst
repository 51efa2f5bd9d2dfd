Partition final 09: hold, slew and capacitance closed, setup at -0.371 ns
========================================================================

The partition was built again from synthesis with the row merge's entry registers chosen on the
data side (their clock gates open on every merge step), the lanes unfenced in a channel widened
from 147 to 185 um, every SRAM data output buffered at its pin, port buffers on the scan inputs,
transition limits of 1.2 ns on data and 0.22 ns on clocks in the flow's SDC, the extraction and
estimates fitted to the sign-off's (pair_extraction_01), delay cells at the SRAM inputs to
0.15 ns of hold at global route, and the eco that reroutes only the nets it changes
(pair_eco_06).

=======================  ==============  =============  ===========  ============
stage                    setup (ns)      TNS (ns)       hold (ns)    overflow
=======================  ==============  =============  ===========  ============
placement                -0.234          -34.4          -0.699
clock tree               -0.252          -4.6           0.041
global route             -1.085          -161.5         0.031        1,097
routed (flow)            -0.591          -89.6          -0.005       0 markers
eco (946 nets rerouted)  -0.371          -17.5          0.050        0 markers
=======================  ==============  =============  ===========  ============

The routed figures come from the flow's extraction with the corners' capacitance scales, which
now give sign-off's own slack: the eco read -0.371 ns and sign-off -0.3713 ns. The eco added
413 cells, 25 of them delay cells at SRAM inputs, and routed 996 nets again in 24 minutes.

The first sign-off of this database (``pair_final_08``) failed grid and IR on 352 supply pins of
the 176 SRAM output buffers: ``global_connect`` in the final stage passes over cells set
dont_touch, so the final stage now clears dont_touch first. ``pair_final_09`` is that database
with the supplies joined::

   SIGNOFF FAIL cse_pair (not signed off): 27 passed; failed: slack, electrical, record

Electrical and the hold rows failed only because their pending rows had nothing left to cover,
and record because runs/signoff.csv held the figures of ``pair_final_07``; both are updated.

=================================  ================  ================
figure (sign-off)                  pair_final_07     pair_final_09
=================================  ================  ================
setup, slow corner                 -0.573 ns         -0.371 ns
endpoints missing setup            200               151
setup TNS                          -31.7 ns          -18.5 ns
hold, fast / slow / typical        -0.051 / -0.007   +0.057 / +0.225
                                   / -0.025 ns       / +0.129 ns
slew, capacitance pins over        14, 2             0, 0
scan_in without port buffer        1                 0
DRC, LVS, antenna                  clean             clean
synthesized cells                  20,551            22,537
=================================  ================  ================

The worst setup path still runs from a lane's ``segment_word`` registers through the one-cycle
label merge to the lane's entry registers (``u_row_merge.lane[0].segment_word[16]`` to
``entry[11].entry_box[22]``). The data-side select adds about 1,600 cells. Not run on this
database: the scan-shift and four-state simulations (``make checks``).
