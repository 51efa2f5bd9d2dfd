Partition views 10: the lockup latches' borrow bound
====================================================

The top's sign-off (``top_final_10``, on the views of ``pair_final_09``) missed setup by 11.269 ns in
``func``, on ``u_pair0/scan_out[1]`` into ``stub_held[311]``'s scan data pin, and by 3.248 ns on the
scan links between partitions (``u_pair3/scan_out[1]`` to ``u_pair2/scan_in[1]``).

Cause
-----

Each chain of the partition ends on a lockup latch clocked by the inverse of its last register's
clock. In the partition's flow SDC, from which the views are written, ``scan_out`` has an output
delay against ``clk_scan`` only, so the paths from the functional clocks through the latch to
``scan_out`` are unconstrained. For such a path the timer gives the latch's start the whole borrow
window ("time given to startpoint", 11.65 ns from the falling edge of ``clk_bx`` at the slow corner),
and ``write_timing_model`` wrote that into the arc: 14.38 ns from ``clk_bx`` to ``scan_out[1]``
(falling edge, smallest load), and 6.02 ns from ``clk_core`` to ``scan_out[0]``. The latch's own
path, opening at the falling edge, takes 2.94 and 2.30 ns. The latches never borrow: the register
before each one launches on the rising edge and the latch opens on the falling edge, and the
latches' setup at ``D`` is met with 11.50 ns to spare from ``clk_bx`` and 3.39 ns from ``clk_core``
at the slow corner.

Fix
---

The flow SDC bounds the lockup latches to no borrow (``set_max_time_borrow 0``). The views of the
routed database of ``pair_final_09`` were written again with it, one corner a session
(``flow/scripts/pair_views.tcl``). Only the 16 ``scan_out`` arcs from the functional clocks changed,
32 table rows at each corner; the ``clk_scan`` arcs, every other arc and the SPEF are the same.

Result
------

``signoff run signoff/cse_top.toml --only slack`` on the same top layout (``top_route_10``) with the
new views:

=========================================================  ===========  ===========
path, func, slow corner                                     old views    new views
=========================================================  ===========  ===========
``u_pair3/scan_out[1]`` to ``u_pair2/scan_in[1]``          -3.248 ns    +8.771 ns
worst setup                                                 -11.269 ns   -5.867 ns
=========================================================  ===========  ===========

The worst setup path is then a scan link between unrelated clocks at the top, from the lockup
latch ``scan_lockup_10`` (``clk_core``) into ``u_ring_reset_sync.stage1``'s scan data pin
(``clk_ring``), timed at the clocks' closest edges, 0.21 ns apart. ``constraints/cse_top_func.sdc``
now bounds those links to one core period: timed again on the same layout and parasitics, the
twelve links meet with 5.57 ns or more to spare, and the worst setup path is a functional one in
the ring controller (-2.266 ns, ``u_ring.access_address`` to ``u_ring.answer_data``).
