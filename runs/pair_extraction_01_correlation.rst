Partition extraction 01: the flow's extraction against sign-off's
==================================================================

The databases of ``pair_final_07`` (``6_final.odb``, and ``5_1_grt.odb`` for the
estimates) were timed in one openroad session per case, with the sign-off's extraction of the
same layout (``signoff run signoff/cse_pair.toml``) as the reference. Sign-off read the worst setup
path 0.335 ns worse than the flow's extraction on the same database.

Both extractions are OpenRCX with the kit's nominal rules, and they are the same numbers. The
body of the flow's ``6_final.spef`` equals the sign-off's typical SPEF byte for byte, and the
slow and fast SPEFs differ from it only in their capacitance unit::

   *C_UNIT 1.12 PF      slow_1p08V_125C
   *C_UNIT 1 PF         typ_1p20V_25C
   *C_UNIT 0.88 PF      fast_1p32V_m40C

Net by net (23,576 nets), sign-off's total capacitance is exactly 1.12, 1.00 and 0.88 times the
flow's on nets whose wire is mostly on Metal2, Metal3, Metal4 or Metal5, and total and
driver-to-load resistance are the same on every net, at every via count. Ground and coupling
capacitance scale alike. Via resistance plays no part in the gap. Fitted over the routed
nets, both extractions give 20.0 to 20.2 ohm per cut on Via1 to Via4, which is the resistance
that the kit's technology LEF gives those cut layers. No cut is left at zero. The wires have
0.44 ohm/um on Metal2 to Metal5, the value in the kit's OpenRCX rules for a 0.2 um wire.
The flow read its one nominal SPEF for both corners, so it saw 12% too little capacitance at
the slow corner and 12% too much at the fast corner.

The kit itself gives no such corner. Its stack description puts 9 ohm on each Via1 to Via4
cut, and its magic-derived minimum and maximum OpenRCX rules move ground capacitance and
resistance by 17% and coupling by about 15% from nominal. Neither extraction uses them.

Fix
---

``flow/scripts/extraction.tcl`` holds two procs. ``extract_routed`` takes the place of the
proc of the same name in ``load.tcl``. It extracts once with the kit's rules, writes the
nominal SPEF, and reads a SPEF for each loaded corner with ``read_spef -corner``. A corner whose
``corner_capacitance_scale`` is not 1 reads a copy with that capacitance unit (``ROOT_slow.spef``,
``ROOT_fast.spef``). ``set_estimate_rc`` sets each corner's estimate from ``layer_rc``,
``via_resistance`` and ``wire_rc``, with the same capacitance scale. The settings stand under
``# parasitics`` in the partition's settings and replace ``wire_capacitance_scale``.
``load.tcl`` must source the new file and call ``set_estimate_rc`` where it scaled the wire
capacitance. Until it does, the partition's estimates take the platform's values unscaled.

The present estimates take the platform's values with 15% more capacitance. The proposed layer
values were fitted by least squares to the routed length of each layer and the cuts of every
net of 20 um or more against the nominal extraction (capacitance residual 4.8 fF rms on nets
of 45 fF rms, resistance residual 1.0 ohm rms):

=========  ==========================  ==========================  ===================
layer      resistance (kohm/um)        capacitance (pF/um)         cut resistance
           platform / fitted           platform / fitted           platform / fitted
=========  ==========================  ==========================  ===================
Metal2     2.535e-3 / 4.40e-4          1.691e-4 / 1.678e-4         Via1 2 / 20 ohm
Metal3     1.543e-3 / 4.40e-4          1.828e-4 / 1.826e-4         Via2 2 / 20 ohm
Metal4     6.31e-4 / 4.40e-4           1.665e-4 / 2.049e-4         Via3 2 / 20 ohm
Metal5     6.84e-4 / 4.40e-4           8.57e-5 / 1.548e-4          Via4 2 / 20 ohm
=========  ==========================  ==========================  ===================

The platform's layer resistances hold most of the cut resistance, since its cuts have only
2 ohm, and its Metal5 capacitance is half the extracted one. The placement estimate takes
Steiner lengths, which the routed signal nets exceed by 10% (17% over 400 um), and one Via1 cut
at each pin. Over the signal nets of 100 um or more the present placement estimate carried 0.858
of the sign-off's slow capacitance and 1.314 of its driver-to-load resistance. The proposed
values, at nominal capacitance and with 20 ohm pin cuts, bring both to 0.999 and 1.001 on those
nets (clocks 1.014 and 1.046): 1.42e-3 kohm/um and 2.07e-4 pF/um for signals (platform 2.07e-3
and 1.73e-4), 1.48e-3 and 1.69e-4 for clocks (platform 2.49e-3 and 1.45e-4).

Ratios of the global-route estimate to sign-off's slow SPEF, total capacitance and total
resistance over signal nets of 100 um or more, by the layer of most of each net's wire:

=========  =====  ======================  ======================
layer      nets   present C / R           proposed C / R
=========  =====  ======================  ======================
Metal2     815    1.051 / 1.050           1.065 / 1.031
Metal3     969    1.040 / 0.795           1.064 / 1.069
Metal4     1,943  0.886 / 0.707           1.034 / 1.023
Metal5     343    0.747 / 0.770           1.037 / 1.073
=========  =====  ======================  ======================

At the fast corner the present estimate carried 13% to 34% more capacitance than sign-off on
the same Metal2 to Metal4 nets, since its 15% applied at every corner. The proposed ratios are
the same at both corners.

Timing
------

All figures are on ``6_final.odb`` with ``constraints/cse_pair_func.sdc``. The flow's
``constraints/cse_pair_flow.sdc`` gave the same worst slacks to 0.1 ps. Gaps are the case minus
sign-off, for the 100 endpoints that sign-off finds worst at each check, and for the 144
``A_DIN`` and ``A_ADDR`` pins of the two segment SRAMs.

======================  ==========  =========  ===============  ===============  ===============
parasitics              setup slow  hold fast  setup gap, 100   hold gap, 100    segment SRAM
                        (ns)        (ns)       mean / max       mean / max       hold gap mean /
                                                                                 max
======================  ==========  =========  ===============  ===============  ===============
flow, present           -0.238      -0.047     +0.366 / +0.535  +0.004 / +0.021  +0.019 / +0.048
nominal, each corner    -0.238      -0.033     +0.366 / +0.535  +0.008 / +0.034  +0.030 / +0.059
flow, proposed          -0.573      -0.051     0.000 / 0.000    0.000 / 0.000    0.000 / 0.000
sign-off SPEFs          -0.573      -0.051
======================  ==========  =========  ===============  ===============  ===============

The flow's near match on hold was partly chance. Its one SPEF, read once for both corners, gave
fast-corner hold 0.014 ns worse than the same SPEF read for each corner (the second row), and
the 12% less capacitance that it missed at the fast corner makes hold another 0.018 ns worse. Setup
TNS at the slow corner went from -0.29 ns (present) to -31.68 ns, the sign-off's figure.
The proposed corner SPEFs equal the sign-off's except for the date line. On the worst path (a
row-merge segment word into the entry 11 clock gate) the last net and the segment word's
repeater read::

   present    1    0.1214    0.7899    0.6331    9.1604 ^ _30550_/Y (sg13g2_nor2_2)
   sign-off   1    0.1357    0.8803    0.6996    9.5171 ^ _30550_/Y (sg13g2_nor2_2)
   present    1    0.1684    0.1546    0.2950    2.7083 ^ wire4656/X (sg13g2_buf_8)
   sign-off   1    0.1883    0.1612    0.3186    2.7868 ^ wire4656/X (sg13g2_buf_8)

Of the 0.335 ns, the data path takes 0.308 ns, the launch clock 0.052 ns and the gate's setup
time 0.018 ns, and the capture clock gives back 0.041 ns.

The estimates were timed on ``5_1_grt.odb``, which has the final layout's cells and placement
without its 119 antenna diodes, against the sign-off of the routed database:

======================  ==========  =========  ===============  ===============  ===============
estimate                setup slow  hold fast  setup gap, 100   hold gap, 100    segment SRAM
                        (ns)        (ns)       mean / max       mean / max       hold gap mean
======================  ==========  =========  ===============  ===============  ===============
global route, present   -0.794      +0.031     -0.224 / -0.566  +0.032 / +0.114  +0.033
global route, proposed  -0.907      -0.005     -0.284 / -0.568  +0.012 / +0.066  +0.016
placement, present      -0.246      -0.054     +0.328 / +1.465  +0.025 / +0.118  +0.044
placement, proposed     -0.508      -0.073     +0.110 / +0.894  +0.020 / +0.090  +0.005
======================  ==========  =========  ===============  ===============  ===============

The global-route estimate gives nets under 20 um about twice their extracted capacitance with
either set of values (2.01 present, 1.95 proposed), and nets of 20 to 100 um about 1.28 times.
Layer values cannot correct that. It weighs most on the worst paths, row-merge paths of about
40 gate levels whose nets are mostly short. With the proposed values that pessimism is 0.06 ns
larger on the 100 worst endpoints, while the hold gap at the fast corner and at the segment SRAM
pins falls to about half.

Not checked
-----------

The flow was not run again with these settings, so their effect on repair, buffer count, hold
area and the routed result is unknown. The global-route repair's setup margin of 0.3 ns was set
when the flow's extraction was 0.335 ns optimistic, and with the routed view now equal to
sign-off and the estimate 0.28 ns pessimistic it was not revisited here. The typical corner
and the shift mode were not timed in these sessions. The fits rest on this one layout, and on
layers and cuts that signal nets use (Metal1 and the top metals keep the platform's values).
The top level has no parasitic settings, so the procs leave its extraction nominal and its
estimates the platform's, but it will read its SPEF for each corner, which on the partition
read fast-corner hold 0.014 ns better. Which via resistance is right, the technology LEF's 20 ohm or the
stack description's 9 ohm, was not settled. Both extractions use 20 ohm.
