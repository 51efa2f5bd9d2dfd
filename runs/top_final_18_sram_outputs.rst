Top final 18: frame-buffer SRAM outputs buffered at their pins
==============================================================

The top was built again by ``make top-final`` with the files of 37bcc2b, on the views of
``pair_final_12``. Two changes reach it: each frame-buffer SRAM output now drives a buffer of
its own at the pin (dde9f00), and the synthesis sorts the design after ``splitnets`` (37bcc2b,
``runs/pair_final_12_synth_order.rst``).

Cause
-----

In ``top_final_16`` one frame-buffer SRAM output, ``u_buffer.g_buffer[0].u_sram.u_macro/A_DOUT[60]``,
drove 66.02 fF against its limit of 64 fF. The top's flow left its SRAM outputs to
``repair_design``, which put the net's only buffer about 250 um from the pin, and the SRAM's
clock-to-output at the slow corner grew with the load to 6.77 ns on ``A_DOUT[59]``. The partition
buffers every SRAM output at its pin, since one of its SRAM outputs took 70 fF in
``pair_final_07``, and the top did not.

Fix
---

The top's settings name ``sg13g2_buf_4`` as the macro output buffer, as the partition's do, so
the global placement stage puts one beside each of the 128 data outputs, outside the halo and
level with the pin::

   gpl: 696 macro pins stood in for
   gpl: 128 macro outputs buffered at their pins

The change was first built on ``pair_final_11``'s views (``top_final_17``, with the files of
dde9f00). Its routed database read +0.279 / -0.032 ns and the eco +0.209 / +0.051 ns. The
sign-off's timing and electrical checks on it found the worst SRAM output at 9.06 fF, and no pin
over its limit.

Result
------

=========================================  ===============  ===============
figure                                     top_final_16     top_final_18
=========================================  ===============  ===============
worst frame-buffer SRAM output load        66.02 fF         9.08 fF
routed, setup / hold                       +0.338 / -0.028  +0.245 / -0.028
eco, setup / hold                          +0.249 / +0.051  +0.189 / +0.051
``clk_core`` insertion / skew              3.051 / 0.649    3.083 / 0.636
``clk_bx`` insertion                       3.059 ns         3.043 ns
``clk_scan`` insertion / skew              3.373 / 0.649    3.401 / 0.636
``clk_ring`` insertion                     2.948 ns         2.959 ns
``clk_bx`` against ``clk_core``, crossing  +0.423 ns        +0.367 ns
trunk to the latest ``clk_core`` pin       1.287 ns         1.292 ns
flat ``clk_core`` skew                     0.856 ns         0.822 ns
flat setup / hold                          +0.079 / +0.036  +0.102 / +0.039
=========================================  ===============  ===============

The clock figures come from ``make measure`` on the final layout with the sign-off's parasitics,
at the slow corner. The global route left an overflow of 5, and the route and three antenna
rounds ended with no marker.

``signoff run signoff/cse_top.toml --record`` on it, with the partition's passing run of
``pair_final_12`` in ``build/signoff/cse_pair``::

   SIGNOFF OPEN cse_top (not signed off): 29 passed; open: mutants

Setup is met by 0.189 ns and hold by 0.051 ns in both modes at every corner, and no pin is over
its slew, capacitance or fanout limit (the worst SRAM output is ``g_buffer[1]``'s ``A_DOUT[57]``
at 9.08 fF). The kit's DRC deck, LVS and levels pass. The mutant check draws the same 30 mutants
and catches the same 24, and its survivors are listed in ``signoff/pending``. The clock targets
of the top and flat ``clk_core`` skew still miss by the margins above.
