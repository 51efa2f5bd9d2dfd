Top final 16: the clock delay chains judged where they stand
============================================================

The top was built again by ``make top-final`` on the views of ``pair_final_11``, with the files of
743fe19. Its layout is otherwise made as ``top_final_14``'s was.

Cause
-----

``top_final_14`` missed the insertion limit of 3.0 ns with ``clk_bx`` (3.171 ns) and ``clk_ring``
(3.233 ns), and its ``clk_bx`` and ``clk_core`` crossing flops differed by 0.521 ns against 0.4.
The tree stage balances each clock's top registers with a chain of ``sg13g2_buf_2`` after the
clock mux, in rounds, and each new buffer was created on the mux's own spot. The rounds ended
with ``clk_bx`` at 2.770 ns and ``clk_ring`` at 2.827 ns against a target of 2.800, but once the
chain was legalized the same registers read 3.051 and 2.992 ns (``cts_windows_built.rpt``). The
``clk_core`` chain, of three buffers, moved by 0.009 ns.

Fix
---

Each round now legalizes its buffers before the next measurement, and fills nine tenths of the
gap that the last round's delay per buffer gives, so that the chain reaches its target from
below. In ``top_final_16`` the rounds ended at 2.844 ns for ``clk_bx`` and 2.869 ns for
``clk_ring``, and the built tree kept both.

Result
------

``make measure`` on the final layout with the sign-off's parasitics, slow corner:

=========================================  ===============  ===============
figure                                     top_final_14     top_final_16
=========================================  ===============  ===============
``clk_bx`` insertion                       3.171 ns         3.059 ns
``clk_ring`` insertion                     3.233 ns         2.948 ns
``clk_core`` insertion                     3.028 ns         3.051 ns
``clk_core`` skew                          0.621 ns         0.649 ns
``clk_scan`` insertion / skew              3.448 / 0.720    3.373 / 0.649
``clk_bx`` against ``clk_core``, crossing  +0.521 ns        +0.423 ns
trunk to the latest ``clk_core`` pin       1.264 ns         1.287 ns
=========================================  ===============  ===============

The flow read setup +0.338 ns and hold -0.028 ns after routing, and +0.249 / +0.051 ns after
the eco, with no router marker. Three antenna rounds ended with no violation.

``signoff run signoff/cse_top.toml`` on it, with the partition's passing run in
``build/signoff/cse_pair``::

   SIGNOFF OPEN cse_top (not signed off): 28 passed; open: mutants, electrical

Setup is met by 0.249 ns and hold by 0.051 ns in both modes at every corner, and the kit's DRC
deck and LVS pass with the partition's cell taken as checked by the partition's own run. The
sign-off's clock check reads 2.930 ns of latency and 0.649 ns of skew, and passes.

Still over the limits: ``clk_bx`` by 0.059 ns and the crossing by 0.023 ns, because the top's
``u_fcmd`` registers lie at the early end of the ``clk_core`` tree, and ``clk_core``'s own spread
(0.649 ns), whose late tail is the registers behind the tree's wire repeaters. One frame-buffer
SRAM output, ``u_buffer.g_buffer[0].u_sram.u_macro/A_DOUT[60]``, drives 66.02 fF against its
limit of 64 fF, because its only buffer stands about 250 um from the pin; ``top_final_14`` had
no such pin. The top's flow does not buffer its SRAM outputs at the pins as the partition's does.
