Partition eco 02: the eco timed wires that were never annotated
================================================================

The eco of ``pair_eco_01`` extracted the routed database with ``extract_parasitics`` and timed
it with the slow and fast corners loaded. Nothing was read back, and most nets kept no wire
capacitance at all::

   Net u_pair_capture.capture_word[12]
    Wire capacitance: 0.000

So that eco saw setup met by 1.338 ns and 191 SRAM data pins missing hold by up to 0.680 ns,
and both were false. Written to SPEF and read back, the same database missed setup by
1.731 ns and met hold by 0.034 ns. Its hold buffers at the SRAM pins were not needed, and the
setup repair had nothing to work on. Extraction now goes through ``extract_routed`` in
``load.tcl`` (the kit's OpenRCX rules, SPEF written and read back) in the eco, the final stage
and the views.

Against that extraction, nets of over 40 fF in the global-route estimate came out 1.09 to 1.21
times as large, and the worst net (a label-limit decode driven by a ``nor3_1`` across two SRAM
columns) 1.54 times. Every stage's estimate now takes 15% more wire capacitance
(``wire_capacitance_scale``), and global-route repair aims 0.3 ns past zero. The grid script
also leaves out 9 rail stacks that fell on pdngen's own joins, which were the 24 via markers
of the kit's DRC, and every ``scan_out`` port gets a buffer.

The eco then repairs on the extracted wires. The resizer cannot rebuffer there
(``RSZ-0075 makeBufferedNet failed``, about 1,000 times), so it only resizes and adds hold
buffers. Three ways of routing the changed database were tried on the same routed database
(``pair_route_04``):

=====================================  ============  ==========  =========  ============
eco routing                            setup (ns)    TNS (ns)    hold (ns)  markers
=====================================  ============  ==========  =========  ============
none (routed database, extracted)      -0.398        -32.8       0.016      0
after repair, before routing           -0.160                    0.050
all wires from incremental guides      -1.697        -89.8       0.041      0
changed, sram and port nets only       stopped                              333,514
all wires from a new global route      -0.544        -78.5       0.011      0
=====================================  ============  ==========  =========  ============

Figures are the flow's extraction at the slow and fast corners with nominal wires. The
incremental global route moved every net that it found in a congested gcell, so the row-merge
to correlator nets came back longer (a ``nor3_2`` driving 368 fF). With only the changed nets'
wires destroyed, the router read its own wires to the off-grid SRAM pins as diagonal
(``DRT-1010``) and laid the other nets again over the kept ones. The eco now routes from a new
global route with the grid stage's adjustments (``pair_eco_04``), which still loses 0.38 ns
against its repair. No run of this pass reached sign-off, since the session ended first.
