Timing constraints of cse_pair and cse_top
==========================================

Each level is signed off in two modes, each read from its own SDC, and is built by the flow from a third SDC that times both modes at once. The sign-off configurations add the port budgets, the crossing schemes and the inserted scan logic that the sign-off command checks. This document gives every exception in these files with its reason. For a multicycle or false path between registers of one clock it also names the assertion or proof that shows the exception is true, or states that none exists.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - file
     - level
     - ``scan_mode``
     - ``scan_en``
     - used by
   * - ``constraints/cse_pair_func.sdc``
     - partition
     - 0
     - 0
     - sign-off, mode ``func``
   * - ``constraints/cse_pair_shift.sdc``
     - partition
     - 1
     - 1
     - sign-off, mode ``shift``
   * - ``constraints/cse_pair_flow.sdc``
     - partition
     - free
     - free
     - synthesis, placement, clock tree, routing and eco
   * - ``constraints/cse_top_func.sdc``
     - top
     - 0
     - 0
     - sign-off, mode ``func``
   * - ``constraints/cse_top_shift.sdc``
     - top
     - 1
     - 1
     - sign-off, mode ``shift``
   * - ``constraints/cse_top_flow.sdc``
     - top
     - free
     - free
     - synthesis, placement, clock tree, routing

Clocks
------

============  ==========  ======================================  =======================  ==================
clock         period      defined on                              setup uncertainty        modes
============  ==========  ======================================  =======================  ==================
``clk_core``  8.316 ns    port ``clk_core``                       0.25 ns                  ``func``, flow
``clk_bx``    24.948 ns   port ``clk_bx``, generated, divided by  0.75 ns                  ``func``, flow
                          3 from ``clk_core``
``clk_ring``  100 ns      port ``clk_ring`` (top only)            3.0 ns                   ``func``, flow
``clk_scan``  40 ns       port ``clk_scan``                       1.2 ns                   ``shift``, flow
============  ==========  ======================================  =======================  ==================

The hold uncertainty is 0.05 ns on every clock. Every file sets 5% early and late derates on cell and net delays, a driver of ``sg13g2_buf_4`` on every input and a load of 20 fF on every output. ``clk_bx`` is created as a generated clock on its own port because it is divided from ``clk_core`` outside the block with coincident rising edges, so paths between the two are timed with that edge relation. The chip may bring either of the two to its port up to 0.1 ns after the other (*Integration of cse_pair and cse_top*, Clocks), and only checks between the two clocks see that difference. In the ``func`` files of both levels each such check therefore takes it on top of its capture clock's own uncertainty, as inter-clock uncertainty: 0.15 ns for hold both ways, 0.35 ns for setup into ``clk_core`` and 0.85 ns for setup into ``clk_bx``. The flow files leave these four lines out, and time the scan inputs from ``clk_scan`` alone, while the ``func`` files launch them from ``clk_core``, so that a scan input whose first flop is clocked by ``clk_bx`` is a check between the two clocks as well. The stages that close the crossings, the top's global route and both levels' eco, set the four lines and the ``func`` file's two scan input delays in their own session from the ``func`` file (``flow/scripts/clock_ports.tcl``), and flat timing reads them with the top's ``func`` file. Every clock is propagated after the tree is built, and every input and output delay counts from the mean clock arrival at the level's registers (``at_mean_arrival``).

Case analysis
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - constant
     - files
     - reason
   * - ``scan_mode`` = 0
     - ``cse_pair_func``, ``cse_top_func``
     - Every clock mux passes its functional clock and every reset synchronizer drives its domain.
   * - ``scan_en`` = 0
     - ``cse_pair_func``, ``cse_top_func``
     - Every scan flop takes its functional input and every clock gate follows its enable.
   * - ``clk_scan`` = 0
     - ``cse_top_func``
     - ``clk_scan`` is held low in ``func``. The partition views keep it as a clock pin of their registers, so the constant states that it clocks nothing.
   * - ``scan_mode`` = 1
     - ``cse_pair_shift``, ``cse_top_shift``
     - Every clock mux passes ``clk_scan`` and every reset synchronizer passes its reset port, so a shifted value never resets a domain.
   * - ``scan_en`` = 1
     - ``cse_pair_shift``, ``cse_top_shift``
     - Every scan flop takes its scan input and every clock gate is held open.
   * - ``clk_core`` = 0, ``clk_bx`` = 0
     - ``cse_top_shift``
     - The functional clocks are held low while shifting. The partition views keep them as clock pins, so the constants state that they clock nothing.

The flow files set no case analysis. They leave ``scan_mode`` and ``scan_en`` free, so that placement, tree and routing repair both modes in one pass.

Clock groups
------------

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - groups
     - files
     - reason
   * - ``-logically_exclusive``: {``clk_core`` ``clk_bx``} and {``clk_scan``}
     - ``cse_pair_flow``
     - With ``scan_mode`` free, the clock muxes pass either the functional clocks or ``clk_scan`` and never both, so no path runs between the two sets.
   * - ``-logically_exclusive``: {``clk_core`` ``clk_bx`` ``clk_ring``} and {``clk_scan``}
     - ``cse_top_flow``
     - The same, with ``clk_ring``.

The sign-off files need no clock groups, because each of their modes has only the clocks of that mode.

Reset ports
-----------

Each reset port is asynchronous and reaches only the two-flop ``cse_reset_sync`` of its domain in ``func``, and every reset pin of its domain through the synchronizer's bypass in ``shift``. Its assertion is not timed. Its release is bounded with ``set_max_delay -ignore_clock_latency`` to one period of the domain's clock and has no hold check (``set_false_path -hold``). The partition takes its share of the bound and leaves 3.0 ns to the top for the port buffer and the wire to the partition's east edge. In the top's flow file each reset port also has an input delay of 0 against its clock, because the partition views check their reset pins against ``clk_core`` and ``clk_bx`` and a pin with a setup check counts as constrained only with a clocked arrival. The max delay overrides that arrival.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 44

   * - port
     - files
     - max delay
     - reason for the figure
   * - ``rst_core_n``
     - ``cse_pair_func``, ``cse_pair_flow``
     - 5.316 ns
     - 8.316 ns less 3.0 ns at the top. In ``cse_pair_func`` the bound ends at ``u_core_reset_sync.stage*``.
   * - ``rst_bx_n``
     - ``cse_pair_func``, ``cse_pair_flow``
     - 21.948 ns
     - 24.948 ns less 3.0 ns at the top. In ``cse_pair_func`` the bound ends at ``u_bx_reset_sync.stage*``.
   * - ``rst_core_n``, ``rst_bx_n``
     - ``cse_pair_shift``
     - 37.0 ns
     - 40.0 ns of ``clk_scan`` less 3.0 ns at the top. The ports are held high while shifting.
   * - ``rst_core_n``
     - ``cse_top_func``, ``cse_top_flow``
     - 8.316 ns
     - one ``clk_core`` period
   * - ``rst_bx_n``
     - ``cse_top_func``, ``cse_top_flow``
     - 24.948 ns
     - one ``clk_bx`` period
   * - ``rst_ring_n``
     - ``cse_top_func``, ``cse_top_flow``
     - 100.0 ns
     - one ``clk_ring`` period
   * - ``rst_core_n``, ``rst_bx_n``, ``rst_ring_n``
     - ``cse_top_shift``
     - 40.0 ns
     - one ``clk_scan`` period. The ports are held high while shifting.

Every row also has ``set_false_path -hold`` from the same port. A reset port has no clocked arrival in the sign-off files, so these exceptions lie between no two registers of one clock.

Transfers between clocks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - exception
     - files
     - reason
   * - ``set_multicycle_path -hold 2 -end -from [get_clocks clk_bx] -to u_pair_capture.capture_word*/D``
     - ``cse_pair_func``, ``cse_pair_flow``
     - The core-side capture register loads only on the ``clk_core`` edge after each ``clk_bx`` edge, through a clock gate enabled by the phase tracker, so its hold check moves back two core cycles to the previous load. The toggle, valid and tag paths keep their single-cycle hold check.
   * - ``set_max_delay 8.316 -ignore_clock_latency`` from the ring request, write flag, target, address and data (``u_ring.ring_req*``, ``u_ring.req_*``) to ``clk_core``
     - ``cse_top_func``, ``cse_top_flow``
     - The request passes a two-flop ``cse_sync`` and the fields are held while it is high, so the transfer is bounded to one core period.
   * - ``set_false_path -hold``, the same paths
     - ``cse_top_func``, ``cse_top_flow``
     - The fields are held from before the request rises until the acknowledge is seen, so a hold check has no meaning.
   * - ``set_max_delay 100.0 -ignore_clock_latency`` from the acknowledge and the answer (``u_ring.core_ack*``, ``u_ring.answer_*``) to ``clk_ring``
     - ``cse_top_func``, ``cse_top_flow``
     - The acknowledge passes a two-flop ``cse_sync`` and the answer is held while it is high, so the transfer is bounded to one ring period.
   * - ``set_false_path -hold``, the same paths
     - ``cse_top_func``, ``cse_top_flow``
     - The answer is held from before the acknowledge rises until the next access.
   * - ``set_max_delay 100.0 -ignore_clock_latency`` from the core reset synchronizer (``u_core_reset_sync.stage2*``) to ``u_ring.ring_req*``
     - ``cse_top_func``, ``cse_top_flow``
     - ``ring_req`` also clears at once while the core and the ring domains are both in reset. The core reset releases that clear either while the ring reset holds ``ring_req`` and its input at 0, when the release changes nothing, or while the ring domain runs, when the ring reset has already released it. The path is bounded like the handshake, to one ring period. Without a bound it would be timed at the two clocks' closest edges.
   * - ``set_false_path -hold``, the same path
     - ``cse_top_func``, ``cse_top_flow``
     - The release of the clear meets ``ring_req`` only at 0, so a removal check has no meaning.
   * - ``set_max_delay 8.316 -ignore_clock_latency`` from the lockup latches of ``clk_ring`` (``all_registers -level_sensitive -clock clk_ring``) to ``clk_core`` and ``clk_bx``, and from the lockup latches of ``clk_core`` and ``clk_bx`` to ``clk_ring``
     - ``cse_top_func``
     - Where a chain passes between a ``clk_ring`` register and a core register, the lockup latch at the end of the first domain drives the next register's scan data pin. With ``scan_en`` at 0 these links are idle, and they are bounded like the ring's other crossings, to one core period. Without a bound they were timed at the two clocks' closest edges, 0.21 ns apart, and missed by 5.867 ns (``top_final_10``). The top's only latches are the lockup latches, and paths from them to a clock other than their own are these links alone. The flow file leaves them out with its other scan data pins. The bound applies only where scan insertion has made the latches. A first form, ``-through`` the latches' ``Q`` pins, timed the same paths, but the sign-off command's exception check found no path under it.
   * - ``set_false_path -hold``, the same paths
     - ``cse_top_func``
     - The two clocks are unrelated, and the links are idle in this mode.

The ``clk_bx`` multicycle lies between two clocks, but they are synchronous, so it is backed like an exception within one clock. The hold check of ``capture_word`` may move back to the previous load because the capture register never loads at the ``clk_core`` edge that coincides with the ``clk_bx`` edge launching a new source word. It loads once for each source word, at the next ``clk_core`` edge, and the source word changes only at ``clk_bx`` edges, so at every load the source word has been stable for a whole core cycle. The assertions in ``rtl/pair_capture.sv`` check exactly that in every bench run. ``a_load_once`` counts the loads between two ``clk_bx`` edges and fails when a crossing is loaded twice, not at all, or at the coincident edge, and ``a_load_none`` fails on a load with no new crossing. ``a_source_on_bx_edge`` checks that the source word changes only on ``clk_bx`` edges, and ``a_valid_toggles`` that the toggle changes with every valid crossing. The checks of each domain run from its reset outside scan until ``scan_mode`` rises, and start three core cycles after they are enabled. The reset runs (``cse_pair_tb +test=reset_core`` and ``+test=reset_bx``) place resets at each core phase in mid-traffic, so the assertions also cover the cycles after every reset. ``make capture-bad`` shifts ``clk_bx`` against ``clk_core`` in the partition bench and passes only when ``a_load_once`` fails.

Flat timing sets each multicycle path of the partition's file of the mode on every partition instance, with its pins under the instance, so the capture registers are checked flat as the partition's sign-off checks them. A pattern that finds no pin in an instance stops the run (``make measure-flat-exception-bad``).

The tag, valid and toggle paths keep their hold check at the coincident edge, and so does the partition's scan input ``scan_in[1]``, launched by ``clk_core`` outside in ``func``, into its first flop ``u_pair_capture.source_word[108]``, clocked by ``clk_bx``. Besides the ports' allowed difference, that check depends on how much later ``clk_core`` reaches the partition's pins than ``clk_bx``. The partition's own timing starts both clocks together at its pins, while the top's trunk delivers them separately, early against late under the derates. In ``top_final_28`` this difference was 0.082 ns at ``u_pair1`` at the fast corner, and flat hold of ``crossing_tag[2]`` fell from +0.078 ns in the partition to -0.008 ns. The partition's eco therefore gives every path between the two clocks, either way, with less than 0.15 ns of hold slack beyond the ports' allowed difference a delay cell ahead of its flop. The top's own crossing flops share one tap, and its eco gives a delay cell only to a crossing that misses hold. Flat timing checks the result, with the ports' allowed difference, and ``make measure`` fails where the worst path of a check between the two clocks, either way, was timed without it (``make measure-flat-allowance-bad``).

Exceptions within one clock
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - exception
     - files
     - reason
     - assertion or proof
   * - ``set_multicycle_path -setup 2 -from`` the ring controller's ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` registers (``clk_core`` to ``clk_core``)
     - ``cse_top_func``, ``cse_top_flow``
     - The ring controller loads the fields of a partition a cycle before it raises that partition's ``cfg_valid`` and holds them until its next request to it. The fields drive only the partitions' pins, and a partition uses its registered copy of them only while its registered ``cfg_valid`` is high.
     - The assertion in ``g_field_check`` of ``rtl/ring_controller.sv`` (``cfg_valid[p] |-> $stable`` of the three fields), checked in every ``cse_top_tb`` run.
   * - ``set_multicycle_path -hold 1``, the same registers
     - ``cse_top_func``, ``cse_top_flow``
     - Keeps the hold check at the launching edge, where it would be without the setup multicycle.
     - Needs none, since it restores the default hold check.
   * - ``set_false_path -to [get_ports {scan_out[*]}]``
     - ``cse_pair_func``
     - With ``scan_en`` at 0 the chains are idle and ``scan_out`` carries nothing that a register uses. Its paths start at lockup latches that open on the falling edge of ``clk_core``.
     - Unbacked. No assertion or proof shows that no register samples ``scan_out`` in ``func``.
   * - ``set_false_path -to [get_ports {scan_out[*]}]``
     - ``cse_top_func``
     - With ``scan_en`` at 0 the chains are idle and ``scan_out`` carries nothing. Its paths start at the last flop of each chain.
     - Unbacked. No assertion or proof shows that no register samples ``scan_out`` in ``func``.
   * - ``set_false_path -setup -from [get_clocks {clk_core clk_bx clk_ring}]`` to the scan data pins (``*/SCD``, ``scan_lockup_*/D``, ``u_pair*/scan_in[*]``)
     - ``cse_top_flow``
     - These pins carry data only while shifting, when they are timed against ``clk_scan``. Their hold checks remain under every clock, so hold repair still covers ``shift``.
     - Unbacked. No assertion or proof backs it. It is in the flow file only, and the sign-off files time these pins without it.
   * - ``set_max_time_borrow 0`` on the lockup latches (``scan_lockup_*``)
     - ``cse_pair_flow``
     - Each chain ends on a latch clocked by the inverse of its last register's clock: the register launches on the rising edge and the latch opens on the falling edge, so the latch never needs to borrow. The partition's views are written from this file, and without the bound ``write_timing_model`` took the whole borrow window into the arcs from the functional clocks to ``scan_out``: 14.4 ns from ``clk_bx`` where the latch's own path gives 2.9 ns (``pair_final_09``), which the top then timed as a 3.25 ns miss on the links between partitions. Only the arcs to ``scan_out`` changed in the views.
     - The bound removes no check. The latches' setup at ``D`` is met in the partition's timing with 11.5 ns to spare from ``clk_bx`` and 3.4 ns from ``clk_core`` at the slow corner (``pair_final_09``), so no borrow is taken.
   * - ``set_false_path -from [get_ports scan_mode]``
     - ``cse_pair_flow``, ``cse_top_flow``
     - ``scan_mode`` is static in every mode, so its paths to the clock muxes and reset bypasses are not timed.
     - Not within one clock, because ``scan_mode`` has no clocked arrival. The sign-off files set it by case analysis instead.

Sign-off configuration
----------------------

The crossing schemes that the sign-off command checks are given for each mode separately.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 10 34

   * - level
     - scheme
     - from
     - modes
     - reason
   * - partition
     - reset
     - ``rst_core_n``, ``rst_bx_n``
     - ``func``
     - Each reset port is released through its own two-flop ``cse_reset_sync``.
   * - partition
     - other
     - ``rst_core_n``, ``rst_bx_n``
     - ``shift``
     - ``scan_mode`` at 1 passes each reset port straight to its domain, so a shifted value never resets it, and the port is held high while shifting.
   * - top
     - other
     - ``rst_core_n``, ``rst_bx_n`` to ``u_pair*``
     - ``func``
     - The partitions' reset pins lead only to each partition's own ``cse_reset_sync``, which the partition's sign-off judges.
   * - top
     - reset
     - ``rst_core_n``, ``rst_bx_n``, ``rst_ring_n``
     - ``func``
     - Each reset port is released through its own two-flop ``cse_reset_sync`` in the top and in each partition.
   * - top
     - other
     - ``rst_core_n``, ``rst_bx_n``, ``rst_ring_n``
     - ``shift``
     - As at the partition.
   * - top
     - synchroniser
     - ``u_ring.ring_req*``, ``u_ring.core_ack*``
     - ``func``
     - The request and the acknowledge each pass a two-flop ``cse_sync``, and both return to zero before the next access.
   * - top
     - qualified
     - ``u_ring.req_write*``, ``u_ring.req_target*``, ``u_ring.req_address*``, ``u_ring.req_wdata*``
     - ``func``
     - Held from before the request rises until the acknowledge is seen, and loaded by the core side only on the synchronized request.
   * - top
     - qualified
     - ``u_ring.answer_status*``, ``u_ring.answer_data*``
     - ``func``
     - Held from before the acknowledge rises until the next access, and loaded by the ring side only on the synchronized acknowledge.

The partition's port budgets follow from the top's timing and are kept in its own configuration. The top's budgets are the specification's and stand in its locked limits. The SDC of each mode sets these delays. Every port of both levels also has the driver ``sg13g2_buf_4`` and a load of 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 10 20 42

   * - partition ports
     - mode
     - budget (ns, min and max)
     - derivation
   * - ``fe_word``
     - ``func``
     - input 0, 12.0
     - The top's 11.0 ns, 0.5 ns for the port buffer and wire in the west band, and 0.5 ns for the difference between the top's and the partition's mean ``clk_bx`` arrival.
   * - ``bx_resync``
     - ``func``
     - input 0, 12.474
     - Half of the ``clk_bx`` period, from a register in the strip up to 2.7 mm away.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``func``
     - input 0, 4.158
     - Half of the ``clk_core`` period, for the same distance.
   * - ``stub_word``, ``stub_strobe``, ``cfg_ack``, ``cfg_rdata``
     - ``func``
     - output 0, 4.574
     - 55% of the period is left to the top.
   * - ``scan_in``
     - ``func``
     - input 0, 5.5
     - The chains are idle, but the hop is still a path from a lockup latch that opens at 4.158 ns.
   * - ``scan_in``
     - ``shift``
     - input 0, 25.0
     - The rest of the period after the upstream partition's ``scan_out``.
   * - ``scan_out``
     - ``shift``
     - output 0, 15.0
     - The lockup latch before each ``scan_out`` opens on the falling edge, so ``scan_out`` changes about 21 ns after the mean clock arrival, and 15 ns leaves it 2.8 ns of the hop.
   * - ``fe_word``
     - ``shift``
     - input 0, 21.0
     - The top's 20 ns and 1.0 ns for the west band.
   * - every other port
     - ``shift``
     - 0, 20.0
     - The top's scan budget.

================  ==========  ========================  ==============================================
top ports         mode        budget (ns, min and max)  source
================  ==========  ========================  ==============================================
``fe*``           ``func``    input 0, 11.0             the specification, west interface
``ser_*``         ``func``    output 0, 3.3             the specification, east interface
``ring_*``        ``func``    0, 50.0 each way          the specification, north interface
``scan_in``       ``func``    input 0, 4.158            half of the core period, chains idle
``scan_*``        ``shift``   0, 20.0 each way          the specification, scan ports
every other port  ``shift``   0, 20.0                   the scan budget
================  ==========  ========================  ==============================================

The scan flops, chains and lockup latches are inserted after synthesis, so each configuration declares them as inserted logic. The gate-level runs hold ``scan_en`` at 0, ``scan_in`` and ``scan_out`` are not compared with the RTL, and the chains are first present in the layout. Both configurations allow latches named ``*lockup*``, the ``sg13g2_dllrq_1`` lockup latches at each change of clock tree in a chain and, in the partition, before every ``scan_out``. The partition also allows ``cfg_wdata[15:10]`` to be unread, because the configuration bus carries 16 data bits and the widest partition register (``WINDOW``) holds 10.
