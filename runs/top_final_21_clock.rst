top_final_21: the top's clock tree rebuilt
==========================================

``top_final_19`` missed the top's clock targets at the slow corner: ``clk_core`` registers spread over 0.636 ns and reached 3.083 ns, ``clk_scan`` reached 3.401 ns, the trunk reached the partitions' pins at 0.975 to 1.230 ns (up to 1.291 ns late), and flat ``clk_core`` skew was 0.821 ns. Its late tail was 15 ``u_merge`` control registers behind one clock gate, fed through a chain of the tree builder's delay buffers on nets up to 1,058 um, and its worst clock transition was 0.377 ns at the input of the ``clk_core`` tree's root, driven by the last ``sg13g2_buf_2`` of the delay chain after the mux.

Cause
-----

Four causes were found in the trial runs below, each judged on the tree stage's estimate and on a global route of the same tree (``estimate_parasitics -global_routing``), which read ``top_final_19``'s spread as 0.621 ns against 0.636 ns routed.

* The tree builder balanced one tree from the root over the strip's 4 mm. Its near branches were padded with delay buffers to the far ends, so the tree was deep everywhere and its spread came from geography.
* The registers that no gate drives formed a tree of their own over the whole strip, matched to the gated branches by a chain of delay buffers at its root. Its registers alone spread over 0.87 ns.
* The enable groups of up to 379 registers each had a deep tree below one gate.
* ``clk_scan`` reached the muxes through two ``sg13g2_buf_16`` stages that the tree builder put on the port's net, which made it 0.32 ns later than ``clk_core`` at the top's registers.

Fix
---

The structure is described in *Vaal-CSE design plan* (Clock tree). The trunk is one balanced tree per clock on Metal4 and Metal5 under a double-width rule; gates are split to eight registers; ungated registers are grouped behind ``sg13g2_buf_2``; the far bands hang from the trunk at the far partitions' pins; the muxes' scan inputs are off the port during the tree build; and a balance stage on global-route parasitics sets the bands' chains, delays the early leaves and caps the SRAM clock advance.

Trials
------

All trials start from ``top_final_19``'s placement on ``pair_final_12``'s views. Figures are ``clk_core`` registers at the slow corner, nominal arrivals, in ns.

================================  ====================  ====================  ==================================================
run                               tree stage estimate   global route          what it showed
================================  ====================  ====================  ==================================================
``top_final_19``                  2.557 to 3.392        2.511 to 3.131        routed 0.636 ns of skew
``top_cts_20`` gates split        2.455 to 3.072        2.502 to 3.164        ungated registers still one wide tree
``top_cts_21`` four bands         2.444 to 3.301        2.159 to 3.158        middle bands reached over the trunk's detour, 0.46 ns late
``top_cts_22`` far bands          2.461 to 3.087        2.169 to 3.200        bands misaligned on the trunk's estimate
``top_balance_22a`` bands only    n/a                   2.280 to 2.997        chains set on global route, spread inside bands
``top_balance_22b`` leaves        n/a                   2.429 to 2.812        leaves within 0.30 ns; SRAMs 0.33 ns ahead
``top_balance_22c`` SRAM window   n/a                   2.353 to 2.779        the SRAM rule on the latest register missed
================================  ====================  ====================  ==================================================
``top_balance_22a`` set the chains in the global-route session itself, and the repair that followed stopped with ``EST-0104`` (inconsistent parasitics state) after buffers had been taken out, so the balance became a stage of its own that writes ``4_1_balance.odb``. In ``top_balance_22b`` the SRAMs' kind was lost to a variable of the same name, and its SRAM clock pins stayed 0.35 ns ahead of the registers; ``top_balance_22c`` held them to 0.40 ns of the latest register, a rule that the later chain moves undid.

``top_final_20`` (da8a33e) built the whole top on ``pair_final_13``'s views. The balance left its registers at 2.548 to 2.929 ns at global route, but its SRAM clock pins, given their delay stages in the leaf rounds before the bands' chains moved, came 0.03 ns after the registers' mean. The routed top missed hold by 0.024 ns at the fast corner, at SRAM data inputs, and the eco left it at -0.005 ns. Its antenna stage then put diodes on two trunk nets (``trunk_clk_core_u_pair3_1_clk``, ``trunk_clk_bx_north_2_clk``), and the route after them left both open under the trunk's rule::

    Error: trunk_clk_bx_north_2_clk 1 pin not visited #guides = 14
    Error: trunk_clk_core_u_pair3_1_clk 1 pin not visited #guides = 13
    [ERROR DRT-0206] checkConnectivity error.

Those nets had lost their diodes with the top's diodes at the partitions' inputs, which the partition's LEF now makes unnecessary for the partition's own gates but which had also covered the trunk's buffer and mux inputs. ``top_final_21`` (bc3af65) sets the SRAM advance once the bands are balanced and gives every gate on a trunk net a diode before global routing.

Result
------

``top_final_21`` routed with no router violation, setup +0.278 ns and hold +0.022 ns, so the eco kept the routed database and the antenna stage added no diode. ``signoff run signoff/cse_top.toml`` passed 29 checks (DRC, LVS with the partition's cell taken from its own passing run, equivalence with the gate and mux copies, electrical with the clock transition limit, antenna with the partition's LEF areas) and failed the record of figures, which had moved with the new tree (cell area 566,301 against 520,372 um2). The figures were renewed with ``--record`` over the checks that make them, and a second run of those 12 checks with the record check passed all 13. The mutant check stays open. ``make measure``:

=====================================  ==================  ==================
figure (slow corner)                   ``top_final_19``    ``top_final_21``
=====================================  ==================  ==================
trunk, ``clk_core`` pins (nominal)     0.975 to 1.230 ns   0.804 to 0.846 ns
trunk, ``clk_bx`` pins (nominal)       1.027 to 1.273 ns   0.749 to 0.819 ns
top ``clk_core`` skew / insertion      0.636 / 3.083 ns    0.417 / 2.866 ns
top ``clk_bx`` insertion               3.043 ns            2.698 ns
top ``clk_scan`` skew / insertion      0.636 / 3.401 ns    0.491 / 2.928 ns
crossing flops, nominal / derated      0.367 / 0.642 ns    0.101 / 0.360 ns
flat ``clk_core`` skew                 0.821 ns            0.570 ns
flat ``clk_scan`` skew                 0.746 ns            0.802 ns
worst clock transition                 0.377 ns            0.613 ns
flat setup / hold                      +0.102 / +0.048 ns  +0.159 / +0.017 ns
hold buffers, top / flat               4.62 / 2.00%        3.79 / 2.12%
=====================================  ==================  ==================

Three figures miss. The ``clk_bx`` trunk pins spread 0.070 ns against the plan's 0.05 ns, and were not traced. Flat ``clk_scan`` skew is 0.802 ns against 0.8 ns, from the top's SRAM clock pins to the partitions' ``clk_scan`` sinks, which come about 0.3 ns after their ``clk_core`` sinks. Eleven clock-tree pins are over 0.22 ns, the worst 0.613 ns at the tree buffer below clock gate ``_36347_``, whose eight ``clk_ring`` registers lie over 567 um: the gate split went by count, so that gate kept its place (review finding C4). The kit's antenna deck finds one top net at 235, the frame buffer's SRAM clock behind its new delay stage, two at about 201, and four inside the partition (``signoff/pending``). ``make checks`` passes on the final netlists of ``pair_final_13`` and ``top_final_21``: every chain flushes, each clock's capture keeps the other clocks' flops, and no control output is unknown after reset, while its three bad cases fail. Not run on this layout: the hand-off views (``make views``).
