Design review
=============

The architecture of Vaal-CSE was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Findings R1 to R17 come from that review, R18 to R22 were found after the plan was written, R23 to R26 were found by the project's own benches and simulations, and R27 to R33 come from a review of the compare-exchange merge and frame selection that worked the requirements and the plan alone, without the RTL. Every fix is part of *Vaal-CSE design plan* or of *Interface of cse_pair and cse_top*. A test marked "planned" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - serious
     - Four runs arrive every three cycles but one merge takes one run a cycle, so crossing *n* ends at cycle 4\ *n* + 3, the latency grows without bound, and crossing *n* still holds its SRAM when crossing *n* + 2 needs it.
     - Two merge lanes by crossing parity, each with its own segment SRAM, merge and half of the label table.
     - ``cse_pair_tb +test=workload``, with core_cycles_per_crossing at most 3.0, crossings_lost 0 and latency_cycles at most 14.
   * - R2
     - serious
     - A single-port 512x64 needs six writes a frame, and if the formatter waits for the whole frame the strobe comes at cycle 50 or 51, over the 48-cycle latency.
     - Words are read in fixed read slots, every fourth edge, that the writer skips, so a frame is read while it is still being written. The first word was at first passed straight from the packing register, and since R19 it is written at the edge after the close and read at the next slot (*Top-level frame schedule*).
     - ``cse_top_tb +test=workload``, with latency_cycles 48 for every frame, and the assertion in ``frame_buffer`` that no buffer is read and written in one cycle.
   * - R3
     - serious
     - A frame of 15 stubs of 24 bits has 8 spare bits, so no stub says which crossing or partition it came from, and equal stubs from two partitions cannot be told apart.
     - A frame stub carries crossing offset (3 bits), partition (2 bits) and the 19 bits of address and bend, onto which the partition stub maps without loss.
     - Every ``cse_top_tb`` run, which checks each frame word, offsets and partitions included, against the model.
   * - R4
     - serious
     - A resync in mid-frame either delays every later frame by up to 15 cycles (latency 63) or overlaps two frames on the port.
     - A resync closes the frame in collection, the next frame strobes at the fixed latency, a frame still being sent is cut and its header gives its length, and parity toggles for every frame sent.
     - ``cse_top_tb +test=resync``, with a resync at each of the eight offsets of a frame, checking each frame's latency and content.
   * - R5
     - minor
     - A signed sort keeps bends -7 to -4 and drops +1, the best stub, and leaves ties between +2 and -2 undecided, so RTL and model can differ.
     - One total order everywhere: magnitude, crossing, partition, address, sign.
     - ``cse_pair_tb +test=order``, with more than four candidates, mixed signs and ties, against the model.
   * - R6
     - minor
     - A crossing opens at most four labels, so the table never fills at 24 to 48 labels, and the split path and its counter cannot be reached.
     - The live labels at full occupancy are derived in *Partition schedule*, labels are held until the correlator has read them, and ``LABEL_LIMIT`` makes the split path reachable from the ports.
     - ``cse_pair_tb +test=label_limit``, with the limit lowered, checking split clusters and ``SPLIT_COUNT``.
   * - R7
     - serious
     - ``rst_core_n`` alone clears the phase tracker's sampling register, so after the release a crossing is loaded on its launching edge (torn) and again one cycle later.
     - The sampling register is not cleared by ``rst_core_n``, and assertions cover the cycles after every reset.
     - ``cse_pair_tb +test=reset_core``, with ``rst_core_n`` alone at each of the three core phases in mid-traffic, and the assertions of ``pair_capture`` that each crossing loads exactly once and that the source changes only on bx edges.
   * - R8
     - serious
     - The asynchronous assertion of ``rst_bx_n`` clears the bx data and toggle registers between core edges, so the core loads a phantom or torn crossing.
     - No asynchronous reset on the registers either side of the 3:1 boundary, and the synchronized reset is applied synchronously.
     - ``cse_pair_tb +test=reset_bx``, with ``rst_bx_n`` alone asserted at each core phase in mid-traffic, checking that no phantom crossing reaches the stubs.
   * - R9
     - serious
     - With a toggle handshake, ``rst_core_n`` alone makes a completed ring access repeat and loses the next, and ``rst_ring_n`` alone makes the core see a request with reset data.
     - Four-phase handshake, ring side reset synchronously, and a one-sided reset may delay or drop an access but never repeats or invents one.
     - ``cse_top_tb +test=ring_core`` and ``cse_top_tb +test=ring_ring``, ring writes and reads with ``rst_core_n`` alone and ``rst_ring_n`` alone pulsed at each handshake phase.
   * - R10
     - serious
     - A reset synchronizer flop in a chain takes a shifted 0 and clears its domain in mid-shift, so every flush fails.
     - ``cse_reset_sync`` passes the reset port through when ``scan_mode`` is 1, with reset crossing entries for each mode.
     - ``make scan-pair-shift`` and ``make scan-top-shift``: shift through every chain with patterns that load 0 and 1 into every synchronizer flop, checking that no reset net falls.
   * - R11
     - minor
     - Reset ports and core-to-ring transfers have no bound, which asynchronous inputs and crossings need.
     - Each reset bounded to its synchronizers, and both handshake directions bounded, by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - ``signoff run --early`` on both levels, checks constrained and exceptions.
   * - R12
     - minor
     - ``clk_scan`` entered at the north and the other clocks at the east with no skew target for it, so ``stub_*`` and ``cfg_*`` shift paths are hold-checked at unbalanced skew and their delay cells slow the func paths.
     - ``clk_scan`` enters with the other clocks, each partition's ``clk_scan`` comes from the trunk tap of its ``clk_core``, and the 0.8 ns flat skew holds in ``shift`` too.
     - planned: flat timing and the skew and insertion script in ``shift`` at every corner.
   * - R13
     - serious
     - A lockup latch at ``scan_out`` changes at 20 ns, so a 20 ns output budget fails by about 1.9 ns at each partition port and about 5 ns at the top after the 5 mm return.
     - Partition scan ports budgeted as a half-cycle hop, chains run ``u_pair3`` to ``u_pair0`` and then through the top's segments, which end on rising-edge flops beside ``scan_out``.
     - ``shift`` timing in sign-off at both levels, and planned: flat ``shift`` timing.
   * - R14
     - serious
     - The top's 456 west inputs each need a port buffer and an antenna diode, but the column touches the west edge and channels hold no cells.
     - A band of standard-cell rows 10 um wide between the west edge and the column.
     - Top sign-off electrical and antenna checks, and planned: a check of the band in ``scripts/check_floorplan.tcl`` at the top.
   * - R15
     - serious
     - At 780 x 1250 um, 400,000 um2 of cells is 57% utilization even before the SRAM halos are deducted.
     - Outline derived with macros and halos deducted, about 830 x 1327 um (1.10 mm2) at the estimate, and derived again from the first synthesis.
     - ``make pair-check`` (``scripts/check_floorplan.tcl``, utilization and keep-outs) at placement, and planned: the same check on the final layout.
   * - R16
     - serious
     - A 1.1 ns trunk and a 2.9 ns partition put partition flops at 4.0 ns, so matched top registers need 3.2 ns, over the 3.0 ns limit per level.
     - Budget changed to 1.3 ns of trunk and 2.5 ns in the partition, which R21 showed to be still too long, and replaced by the R21 budget.
     - As R21.
   * - R17
     - minor
     - ``A_DIN`` hold is 1.05 ns slow and 0.41 ns fast, so a 0.5 ns advance leaves about -0.28 ns on 176 pins a partition.
     - An advance of at least 0.8 ns was planned, which R22 showed to break the skew limit, and replaced by the R22 fix.
     - As R22.
   * - R18
     - serious
     - A core reset during a ring access makes the core repeat it. The ring side needs up to two 100 ns edges to see the acknowledge, a core reset of 10 cycles in that time drops the acknowledge unseen, and the request that is still high is taken as new. A read can also return cleared data as good.
     - The core-side request synchronizer, the stored answer and its answered flag are not reset. After a core reset a request that is already high gets the stored answer if the access was made and status 2 without the access if not, and a new request is accepted only after the request has fallen.
     - ``cse_top_tb +test=ring_core``, with ``rst_core_n`` pulsed at each handshake phase, at its minimum length and longer.
   * - R19
     - serious
     - Two resyncs within one frame period corrupt frames that wait or are being sent, because frames packed at their close by parity overwrite an unread frame and the first word in the packing register is replaced.
     - Each frame has its own eight-word slot in the 512-word buffers, addressed by a frame count modulo 128, its header time and length are kept in a frame table, only words to be sent are written, and every word, the first included, is read from the slot.
     - ``cse_top_tb +test=resync_close``, with two resyncs within one frame period and then resyncs on consecutive crossings.
   * - R20
     - serious
     - Scan patterns have no safe capture cycle. With ``scan_mode`` held at 1 one ``clk_scan`` edge clocks every domain, and bx-to-core and ring-to-core paths have no hold check. With ``scan_mode`` at 0 the reset synchronizers' shifted values take effect, and a 0 clears its domain.
     - Capture in ``func`` with ones loaded into every reset synchronizer, clocks stopped low, ``scan_en`` and ``scan_mode`` dropped, and one functional clock domain pulsed at a time.
     - ``make scan-pair-capture`` and ``make scan-top-capture``: one capture for each functional clock, checking the pulsed domain against the synthesized netlist and every other flop for no change.
   * - R21
     - serious
     - With 1.3 ns of trunk and 2.5 ns in the partition, partition registers sit at 3.8 ns while top registers stay within 3.0 ns, which alone takes the 0.8 ns flat limit. With 0.6 ns skew per level the flat skew reaches 1.4 ns.
     - Trunk plus partition latency at most 3.2 ns (1.2 ns trunk and 2.0 ns in the partition), partition sinks at 2.6 to 3.2 ns and top sinks at 2.4 to 3.0 ns flat.
     - ``make measure-clocks`` (``scripts/measure/clocks``) per level, and flat once both levels are routed.
   * - R22
     - serious
     - Each SRAM clock pin is a ``clk_core`` sink, and an advance of at least 0.8 ns at the slow corner alone exceeds the 0.6 ns skew limit per level (and the 0.8 ns flat limit with 0.3 ns register skew).
     - Advance capped at 0.3 ns slow so that every ``clk_core`` sink stays within 0.6 ns per level, and about 6,000 um2 of delay cells reserved in the halo strip at the SRAM pins, within the 8% budget.
     - ``make measure-clocks`` with SRAM clock pins counted as sinks, and ``make measure-hold`` for the hold-buffer area.
   * - R23
     - serious
     - The capture simulation of the placed top found that synthesis built the reset bypass of ``cse_reset_sync`` as a mux that glitched low when ``scan_mode`` rose with both inputs high, which cleared 28 to 32 ring-domain flops in capture.
     - The bypass is the kit's and-or cell, ``stage2 | (scan_mode & rst_n)``, which equals the selection because ``stage2`` is never 1 while ``rst_n`` is 0, and holds its output while ``scan_mode`` changes.
     - ``make scan-top-capture`` (one capture for each of ``clk_core``, ``clk_bx`` and ``clk_ring`` on the placed top with the and-or cell: no reset net falls).
   * - R24
     - serious
     - The four-state simulation found that a core reset of minimum length (66.5 ns) can end before the first ``clk_ring`` edge, so the core saw the ring side's power-up request and could have made an access that no frame asked for.
     - The ring-side request clears at once only while the core domain is in reset as well, as at power-up. On a ring reset alone it clears at the next ``clk_ring`` edge, with the fields it qualifies, so a request already passed still reaches the core and the fields stay valid until then.
     - ``make fourstate-top-rtl`` (``ring_late``, the ring's first edge after the core's release), and ``cse_top_tb +test=ring_reset_pass`` for a ring reset just after a request is passed.
   * - R25
     - minor
     - The partitions see a resync one crossing late, so the resync crossing's stubs carry the previous tag plus one, and ``ALIGN_ERR`` counted every resync that was not on a multiple of 16.
     - The top keeps a copy of the partitions' tag counter and compares each stub with it.
     - ``cse_top_tb +test=resync``, ``ALIGN_ERR`` read after resyncs at every position.
   * - R26
     - minor
     - A crossing opens at most four clusters and releases its labels before the next crossing of its lane merges, so a lane never holds more than four live labels. At 24 to 48 labels the table never fills, and ``NUM_LABELS`` changes the cell count but not the result.
     - No change of the function: the split path is reached through ``LABEL_LIMIT`` (R6). New labels are opened in turn through the lane's table, so every entry is used and a freed label is not reused at once. ``NUM_LABELS`` is 24, the accepted size nearest the planned 17,000 cells.
     - ``cse_pair_tb +test=label_limit``; the table's size is a requirement, not a test.
   * - R27
     - minor
     - At a frame start the plan said that every new stub goes ahead of the kept list. Read literally, empty new slots stay behind the kept stubs, so a frame that starts with two stubs after a closed frame of 15 would keep 13 stubs of the old frame.
     - At a frame start the kept list is replaced by the new crossing: every kept entry counts as coming after every new one, empty new slots included. The design already did this, and *Top-level frame schedule* now says so.
     - ``cse_top_tb +test=resync_close``, frames of one and two crossings after full frames at 90% occupancy, each frame word against the model.
   * - R28
     - minor
     - The plan did not say whether an empty record can start a frame, when the packing register loads after a close by a ``clk_bx`` reset, or that no frame is collected after such a close, which left room for stale or doubled frames.
     - A frame is opened only by a full record with crossing offset 0 and closed by the record that follows its last crossing, full or empty. An empty record never starts a frame, and the packing register loads at *Y* + 20 for every close.
     - ``cse_top_tb +test=resets``, ``rst_bx_n`` alone in mid-frame and at a frame's end at each core phase, and a long ``rst_bx_n`` after a full frame.
   * - R29
     - minor
     - After a core reset, full records that arrive in mid-frame (offsets 5 to 7, say) could be sent as a frame and counted in ``TRUNC_COUNT``.
     - A record is full only from the 8th core edge after the release, and a frame is opened only by a full record at offset 0, so a partial frame after a core reset is never written, numbered or counted.
     - ``cse_top_tb +test=resets``, ``rst_core_n`` alone at its minimum length at each core phase, with the next frame beginning at the 7th or 8th core edge after the release.
   * - R30
     - minor
     - The plan did not say whether the stub count of a crossing covers all 16 slots or the 15 kept. A crossing with 16 stubs must add one to ``TRUNC_COUNT``.
     - The count covers all 16 slots. A frame's total is summed over its crossings, the close records the excess over 15 and the header's stub field is the total, at most 15.
     - ``cse_top_tb +test=workload`` and ``+test=resync_close`` at 90% occupancy, ``TRUNC_COUNT`` and every header against the model.
   * - R31
     - serious
     - The first merge stage carries 2.0 to 2.7 mm of wire from ``u_pair0`` and ``u_pair3`` to mid-height, and no stage had a delay estimate. Placed, each exchange level took about 1.6 to 2 ns, since one comparison selects about 50 multiplexer bits through a fanout tree, and the four-level stage missed by 3.7 ns.
     - Each exchange's comparison is computed once for each small group of payload bits, and the frame selection starts at *T* + 39, so no stage holds more than about three exchange levels (*Top-level frame schedule*).
     - Placement timing of the top, ``u_merge`` and ``u_select`` paths (``top_place`` runs in runs/runs.csv).
   * - R32
     - note
     - Wording: the odd-even merges connect slots at distances that are not all butterfly neighbours, the frame selection's second network is a bitonic merger of 16 rather than a full sort, and the order of empty slots is decided by their tie-break bits.
     - *Top-level frame schedule* says each of these plainly. Empty slots never reach a port, because the frame buffer writes an empty slot as zeros.
     - Documents only. The sortedness assertions ``a_merge_sorted`` and ``a_kept_sorted`` hold in every bench run.
   * - R33
     - note
     - The plan reads the requirements' "sorted by bend" as magnitude first with the sign last, and "input-to-output latency 16 crossings" as first crossing to header. Neither reading was stated as one.
     - Both readings are stated in *Vaal-CSE design plan* as the project's interpretation of the requirements.
     - Documents only; the latency is measured by ``cse_top_tb +test=workload`` (48 core cycles).

Review of the clock trunk change
--------------------------------

The plan's paragraph on one balanced trunk per clock was reviewed against the requirements and the plan alone, by working the column's geometry and the kit's figures through it. A path from the root to any partition pin is about 2.6 mm, which takes about 0.8 ns at the slow corner on double-width Metal4 with an ``sg13g2_buf_16`` every 800 um, inside the 1.2 ns trunk budget, while at default width the same path takes what the far branches took before. Findings C1 to C3 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C1
     - serious
     - The top's latest clock sinks were 15 scan flops on one ``sg13g2_slgcp_1``. On about 41 fF its output reaches 0.27 to 0.32 ns of transition at the slow corner, over the 0.22 ns clock limit and the fanout limit of 8, and the 1,058 um net that feeds it adds about 0.2 ns of delay. With the clock transition as a sign-off constraint, this fails.
     - Every gate drives at most eight registers within about 70 um, with larger enable groups split over copies of the gate. The matching delay is made of delay cells on short nets at the tap. A clock net at default width stays under about 600 um, and a longer one takes the trunk's rule.
     - Clock transition at every clock-tree pin, each corner and mode, in ``make signoff`` (sign-off's electrical check and ``make measure-clocks``), and the top's skew and insertion delay in the clock script.
   * - C2
     - medium
     - Read with derates, as the latest late arrival against the earliest early one, the plan's windows give 1.08 ns flat and 0.87 ns within the top, and a shared trunk gives back only about 0.065 ns of common-path credit. The plan did not say which arrivals skew is taken on.
     - Skew and the crossing difference are taken on nominal arrivals, midway between early and late, as a tree is usually measured. On-chip variation with common-path credit is judged by setup and hold at every corner. The clock script reports the derated spread beside the nominal one, and the top's own spread is built to about 0.3 ns so that both readings have room.
     - The clock script per level and flat, nominal and derated, and flat setup and hold at every corner (``make measure``).
   * - C3
     - medium
     - With a tree of its own for each clock, ``clk_bx`` and ``clk_core`` share no cell, so 5% derates on 2.4 to 3.0 ns of latency leave 0.24 to 0.30 ns between them at a crossing flop before any nominal difference, against the plan's 0.3 ns.
     - The two clocks of each crossing group leave the same tap through matched chains routed side by side, and the top's crossing flops sit at the early end of its window.
     - The crossing difference at every crossing flop, nominal and derated, in the clock script.

Review of the built clock tree
------------------------------

The tree that ``top_final_20`` builds differs from the plan's paragraph in several ways (*Vaal-CSE design plan*, Clock tree), so it was reviewed in the same way, against the requirements and the plan alone, by a reviewer who had no part in building it. The review read the plan's clock tree section and the flow's clock scripts before the first routed run of the tree, so its findings are risks worked from the geometry and the kit's Liberty, not measured failures. Findings C4 to C14 come from it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C4
     - medium
     - Gate copies and register groups are split by count alone. A group wider than the tree builder's 100 um cluster leaves its gate on two buffer inputs, which with 150 um of wire reaches 0.37 ns of transition at the slow corner against 0.22 ns.
     - Split until every group lies within about 70 um, or check after the tree that every gate and group driver has one load. Built after release 1.1: every gate stands at its group's centre and gate groups are split until each spans at most 150 um, since 70 um for gates and register groups alike added about 95,000 um2 of cells (``top_final_22``). The frame buffer's registers hang from their SRAMs' band (``top_final_23``).
     - After the tree stage of ``top_final_20`` each of the 436 gates and register-group drivers has exactly one load, the tree builder's buffer. Clock transition at every clock-tree pin in the clock script and sign-off's electrical check: 11 pins over 0.22 ns at ``top_final_21`` (release 1.1), the worst 0.613 ns below a gate of eight registers over 567 um that the split by count had left in place; 5 pins over at ``top_final_24`` (b1d41c6), the worst 0.270 ns at a leaf buffer of the middle band's tree, and 0.252 ns at an ungated register group's buffer, whose groups are still split by count (``signoff/pending``, ``clock_slew``).
   * - C5
     - medium
     - A band's target is the partitions' mean plus 0.09 ns, capped at 2.80 ns, and the cap decides once the partitions' mean passes 2.71 ns. The 0.09 ns comes from a tree without bands or leaf stages, and the 0.30 ns window counts back from the latest register, so the latest can reach the mean plus 0.30 ns.
     - The plan gives the target with its cap. The bias is derived again from the first routed run of this tree.
     - The balance stage's windows against the routed clock script (top insertion 3.0 ns, flat skew 0.8 ns).
   * - C6
     - medium
     - The SRAM clock advance is capped at 0.3 ns by the tree stage and pulled to 0.2 ns by the balance stage, each ``sg13g2_buf_1`` before ``A_CLK`` takes about 0.10 ns rather than the 0.07 ns counted, and the plan's SRAM section still uses 0.3 ns. With the earliest register near the SRAM, an SRAM data input may need a third delay cell for hold.
     - One figure, measured against the registers' mean, in both stages and the plan.
     - Hold at SRAM inputs at every corner, the hold-buffer report and the SRAM advance in the clock script.
   * - C7
     - medium
     - At the top ``clk_bx`` and ``clk_core`` share only their ports, so the derate floor of C3 stays, and with both trees set to the same mean a crossing flop anywhere in its 0.30 ns window can differ by up to about 0.43 ns nominal.
     - The balance stage sets the ``clk_bx`` chain against the ``clk_core`` registers that exchange data with ``clk_bx`` (da8a33e). Matched chains side by side are not built.
     - The crossing difference at every crossing flop, nominal and derated, in the clock script.
   * - C8
     - minor
     - The top's scan chains are stitched before the bands exist and cross the band boundaries with no lockup latch, so in shift those hops see the bands' offset and their variation.
     - Hold repair in shift mode covers these hops; the plan says so.
     - Shift-mode hold at the fast corner, top and flat, and the shift simulation (``make checks``).
   * - C9
     - minor
     - ``u_pair1`` and ``u_pair2`` are fed by the trunk while the middle band beside them hangs from the root, so their boundary paths share no clock cell and carry about 0.28 ns of variation at the slow corner.
     - The hold estimate counts this source. Hold repair at the top's boundary covers it.
     - Top and flat hold at the fast corner, and the hold-buffer area report.
   * - C10
     - minor
     - Every gate copy and register group has a leaf buffer of the tree builder's one kind, ``sg13g2_buf_16``, where an ``sg13g2_buf_8`` reaches 0.053 ns on eight flops and 100 um.
     - Leaves of ``sg13g2_buf_8`` at the top as in the partition.
     - The top's clock-tree area and clock transition.
   * - C11
     - minor
     - The router's clock layers hold every clock net that drives no register, not only the trunk, so short nets from gates to their leaf buffers need via stacks and take Metal4 inside the fences.
     - The plan says that the range covers every such net and why.
     - Global-route overflow and detailed-route violations against ``top_final_19``.
   * - C12
     - note
     - The far bands' mux copies take the same inputs and select as the core mux, and gate copies keep their enables. Nothing shows a failure, but equivalence has not yet seen the copies.
     - None.
     - Sign-off's equiv and rtl checks of ``top_final_20``.
   * - C13
     - note
     - On paper the partitions reach about 2.9 ns and the top 2.4 to 2.9 ns, about 0.5 to 0.6 ns flat. The balance is set at the slow corner only and leaves 0.03 to 0.05 ns of offset at the fast corner.
     - None.
     - The clock script per level and flat, both modes, every corner.
   * - C14
     - minor
     - The plan's text and the scripts differed: four trunk buffers a path, not five; several figures named no run.
     - The text corrected and each figure's run named.
     - This document against the logs of ``4_cts`` and ``4_1_balance``.

Review of the long-net buffers, the pin buffers and the antenna margin
-----------------------------------------------------------------------

Three flow changes after ``top_final_24`` were reviewed in the same way by a reviewer who had no part in them: the buffer halfway to clock loads more than 500 um from their driver and the ``sg13g2_buf_8`` for ungated register groups (23913d9), a buffer beside every partition clock pin (0d0d1ab), and the diodes on gate pins within 15% of the cumulative antenna ratio at the last routing stage (80da4a8). The review worked from the scripts, the geometry and the kit's Liberty, before any of them was routed. The pin buffers were not kept, for the reasons of C18, which ``top_grt_26`` measured, and the top takes none of the diodes near the ratio, for the failure that C20 foresaw.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C15
     - medium
     - A load 1,156 um from its driver is still 578 um from the buffer halfway, so it takes a second one, about 0.1 ns of extra insertion on a light load, while the driver's near loads come earlier. The balance stage delays only leaves more than 0.30 ns early and never takes these buffers out.
     - Space all buffers of a long branch in one step and match the near loads. Not done; the plan states the rule as built.
     - ``top_final_24``'s placement gives six such buffers after the port's tree is taken out, one pair in series (``clock_split_reach_7`` and ``_14`` before ``clkbuf_leaf_47``). Band spread, top insertion and the crossing difference in ``make measure`` of the next top build.
   * - C16
     - medium
     - Far loads on both sides of a driver put the buffer next to it, and each of the four rounds then adds another in series without an error.
     - Split the far loads by outline, one buffer per group, and stop when a net still reaches past 500 um. Not done.
     - The tree stage of ``top_final_24``'s placement has no such case (six buffers, none beside its driver). Clock transition at every clock-tree pin in ``make measure``.
   * - C17
     - medium
     - An ungated group's ``sg13g2_buf_8`` takes about 0.16 ns on its 222 um net where a gate copy takes about 0.26 ns, so ungated registers come about 0.09 ns before the gated ones of their band.
     - An ``sg13g2_buf_4`` would match the gates. Not changed; the band's spread is measured.
     - At global route of the pin-buffer build the top's ``clk_core`` registers spread 0.364 ns against 0.406 ns for ``top_final_24`` (``top_grt_26``). Arrival of ungated against gated registers in the next ``make measure``.
   * - C18
     - serious
     - A fifth ``sg13g2_buf_16`` on every trunk path adds about 0.1 ns to every partition pin, past the plan's 0.9 ns trunk budget, and moves flat ``clk_scan`` toward its 3.2 ns window or its skew toward 0.8 ns.
     - Keep four buffers. The pin buffers were not kept.
     - ``top_grt_26``: pins at 1.055 to 1.102 ns at global route against 0.903 to 0.921 ns, hold buffers 3.24% against 2.19%.
   * - C19
     - minor
     - The balance stage's 0.09 ns bias was measured with branches on Metal2 and has not been measured for another trunk.
     - Derive the bias again if the trunk changes.
     - The trunk is unchanged without the pin buffers.
   * - C20
     - serious
     - The antenna stage now routes at every run, and both earlier top runs whose antenna stage routed stopped with DRT-0206 on a trunk net (``top_final_20``, ``top_final_23``). The partition's trial has no trunk.
     - Run the stage on a routed top first.
     - ``top_antenna_25``: on ``top_final_24``'s eco database, 75 diodes on 69 nets, no router violation, no DRT-0206, and one round of repair for 3 nets that then crossed the ratio. In the clean clone of af76725 (``top_final_25``) the same stage put 92 diodes on 82 nets and left ``trunk_clk_core_root_clk`` and ``trunk_clk_bx_south_1_clk`` open with no router message, and sign-off failed on routing, DRC, LVS and parasitics. Since 553cceb the top takes none of these diodes (``top_final_26``).
   * - C21
     - minor
     - The step adds nothing and carries on when the verbose report yields no ratio, when a listed pin is missing, or when the route leaves violations.
     - The stage stops in each case (557c769).
     - The report's parser stops on an empty report and on one with the ratio's wording changed (run by hand with tclsh on copies of ``pair_final_15``'s report).
   * - C22
     - note
     - The margin reads only metal ratios with a required ratio. The kit's deck also holds the cumulative via ratio of a net without a diode, and nothing bounds the gap between abstract and drawn gate on other cells.
     - The kit's deck on the final GDS decides.
     - ``make measure-antenna`` with every Ant rule of the deck.
   * - C23
     - minor
     - The plan still said that every trunk path passes four buffers and that ungated groups sit behind ``sg13g2_buf_2``, and the long-net split tested for trunk nets that do not exist yet.
     - The plan is brought up to what is built, and the test is dropped (557c769).
     - This document and the plan against the ``4_cts`` log.
   * - C24
     - note
     - Buffers also go onto the core port's tree, which is taken out once the trunk is built, so the printed count includes them.
     - None.
     - The tree stage's log.
   * - C25
     - note
     - The fanout limit holds, because a split net keeps at most the loads it had. ``clk_scan`` takes the same stages as ``clk_core`` in shift. The new cells are buffers and diodes, which equivalence and LVS already pass.
     - None.
     - Sign-off's equivalence, LVS and electrical checks.
   * - C26
     - note
     - Area: 1,422 um2 for the larger group buffers, 45 um2 for each long-net buffer, about 300 um2 of diodes in the partition.
     - None.
     - Cell area in sign-off's record of figures.

Review of the drawn trunk branches and the top's route-stage diodes
-------------------------------------------------------------------

Two flow changes after release 1.3 were reviewed by a reviewer who had no part in them, from the scripts and the run records before the build ``top_final_27`` was signed off: the trunk's branches drawn on Metal4 in a reserved column, and the top's diodes near the antenna ratio placed at the route stage. The partition's antenna stage with the shared procedures was run afterwards on ``pair_final_16``'s eco database and gave the same database file (C36).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C27
     - serious
     - The trunk is kept only where no later stage routes in a session of its own. The eco routes when routed setup or hold is negative, and the antenna stage in its rounds and its port-buffer resize. Such a route rewrites 25 of the 27 trunk nets, and in ``top_grt_29`` the pins spread to 0.205 ns. No stage stops on it.
     - Remove the cause (C33). Not done. ``make measure`` now judges the four partition pins of each clock within 0.05 ns at every corner and mode, so a build whose trunk was taken up fails there (``measure-trunk-bad`` puts three delay cells ahead of one pin and is caught).
     - The eco and the antenna stage on ``top_final_27``'s route with a change that makes them route. In release 1.4 neither routed.
   * - C28
     - serious
     - ``top_final_27`` had not been signed off or measured, and was built by hand.
     - Sign-off, the kit's antenna deck and ``make measure`` were run on it (README). Release 1.4, a clean clone's ``make signoff`` at six threads, rebuilt it file for file.
     - ``runs/release_1_4.rst``.
   * - C29
     - medium
     - ``clk_bx``'s pins are 0.048 ns apart at the slow corner on the flow's extraction, with no margin to the 0.05 ns. The north half is 0.03 to 0.05 ns later than the south, unexplained.
     - Traced: where two trunk nets share rows in one column, the router swaps their tracks at its workers' edges, and each swap adds two vias of 20 ohm a cut (``runs/top_grt_31_trunk_columns.rst``). Columns of their own for the shared segments and the branches of each clock brought ``clk_bx`` to 0.033 ns but ``clk_scan`` to 0.038 ns and cost 0.087 ns of setup (``top_grt_31``), so the flow keeps one column. Not balanced.
     - ``make measure`` per clock, corner and mode.
   * - C30
     - medium
     - The column is four gcells east of the splits, not chosen against the grid's via columns, which drift against the gcells. Nothing checks after routing that the branches stayed on Metal4 and Metal5.
     - Choose the column by querying the straps, and report each branch's Metal2 length. Not done.
     - The branches' wire lengths by layer at the route stage.
   * - C31
     - medium
     - The Metal4 reserve spans the 1,330 um between ``u_pair1`` and ``u_pair2`` where no branch runs and the stub nets do. Routed setup fell from +0.452 to +0.334 ns.
     - One region per half. Not done.
     - Global route of the balance database with one and with two regions.
   * - C32
     - medium
     - The balance stage and the repairs at global route time the old Metal2 branches.
     - Derive the balance bias again from the routed branches. Not done.
     - Partition pin arrivals at the balance stage against the routed extraction.
   * - C33
     - medium
     - The 18 places nearer to the trunk than its rule allows stay in the layout, and come from the route stage's own session, not from the eco as the record first said.
     - The record is corrected. Clearing them in the route session is not done.
     - A route in a session of its own on ``top_final_27`` counts the rule's spacing markers.
   * - C34
     - medium
     - At the top the diodes near the ratio go in once, before OpenROAD's rounds and the eco, so a net that a later route brings within 3% gets none.
     - Repeat the step after the rounds. Not done. The kit's deck passes ``top_final_27``.
     - ``make measure-antenna`` on every top build.
   * - C35
     - minor
     - The route stage did not stop on router violations after the diodes' route, and that route wrote over the first route's report.
     - It stops, and writes ``route_antenna_margin_drc.rpt``.
     - The route stage's reports of the next build.
   * - C36
     - minor
     - The partition's antenna stage now reads ``near_limit.tcl``, so the top's margin there reruns the partition, and the stage had not been run.
     - Run on ``pair_final_16``'s eco database at eight threads: the same database file. The margin stays in the shared file.
     - ``sha256sum`` of ``5_4_antenna.odb`` against ``pair_final_16``'s.
   * - C37
     - minor
     - The guides assume gcells of 7.2 um from the die's origin, and only the size is checked. A net with two partition pins would get guides to one.
     - Not done.
     - A run with a shifted grid origin must stop.
   * - C38
     - minor
     - The plan, README, run table and open items did not yet describe the change.
     - Brought up to date.
     - This document and the README against the logs.
   * - C39
     - minor
     - The clock-corner record ran the fast corner only with the others.
     - Run alone as well, identical.
     - ``runs/top_final_26_clock_corners.rst``.

Review of the crossing hold margin, the flat exceptions and the north-edge drivers
----------------------------------------------------------------------------------

Three changes made for the flat misses of ``top_final_28`` were reviewed from the scripts and the diffs, before ``top_final_29`` was routed, by a reviewer who had no part in them: the partition eco's hold margin at the ``clk_bx`` to ``clk_core`` crossing flops, the partition's multicycle paths in flat timing, and the strong drivers of the partition's north-edge inputs at the top's global route. No flow, sign-off or timing run was part of the review. C47 was found afterwards, in the first route of the top on the new views.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C40
     - serious
     - The eco names its delay cells ``eco_crossing_hold_<n>``, a name that the hold-area script did not know, so they would count as delay cells under another name and fail its names rule.
     - The hold-area script counts them as hold cells, and the north-edge drivers as repair buffers (db5c9ba).
     - ``make measure-hold`` on ``pair_final_18``.
   * - C41
     - serious
     - The 0.15 ns margin covers the trunk's difference between the two clocks at a partition's pins (0.082 ns at ``u_pair1``, fast corner, ``top_final_28``), not the 0.1 ns by which doc/integration.rst lets the chip's ``clk_core`` port follow its ``clk_bx`` port. Neither level's constraints nor flat timing models that allowance, which bears on every hold check at the coincident edge, the top's own crossings as well.
     - Both levels' ``func`` SDC give every check between the two clocks, either way, the 0.1 ns on top of the capture clock's own uncertainty (f3f45b0). The top's global route and both levels' eco set the same four lines, and the ``func`` file's scan input delays from ``clk_core``, in their session (f3f45b0, 82e62ba). The partition's eco keeps its 0.15 ns for the trunk's share beyond the allowance. Flat timing judges each check between the two clocks at every corner with the allowance (161ecb8).
     - ``make measure-flat`` fails on ``top_final_29`` (-0.0075 ns, fast) and passes on ``top_final_30`` and ``pair_final_19``: worst flat hold from ``clk_bx`` to ``clk_core`` +0.069 ns and back +0.501 ns, fast. ``make measure-flat-allowance-bad`` fails as it must (``runs/final_19_30_port_allowance.rst``).
   * - C42
     - medium
     - Nothing stops a build whose eco leaves a crossing under the margin: the keep rule takes any gain, and router markers discard the eco in silence but for ``eco_kept.rpt``. In ``pair_final_19`` the scan input into ``source_word[108]`` keeps +0.030 ns of hold in the partition's own timing with the sign-off's extraction (fast), since its setup is already under the eco's 1 ns (0.967 ns, slow) with the smallest delay cell; flat it has +0.501 ns.
     - Fail the stage, or list the figure, when the kept database is under the margin. Not done. Flat timing judges the result.
     - A partition eco with a margin it cannot reach.
   * - C43
     - medium
     - The views are timed from the SDC driver's edge and the top allows 1.2 ns edges at the partition's pins. The north-edge drivers mend the one input where this cost setup, by distance rather than by edge, and the configuration bus still sees edges over 1 ns.
     - Bound each partition input's edge against the view's by a measured error, or give the views tables by input edge. Not done. Flat timing reads the real edges.
     - The partition inputs' edges at each corner on ``top_final_29``.
   * - C44
     - minor
     - The north-edge drivers go in after the last repair at global route, and nothing times the design again in that session. The 50 um distance is a judgment, not derived.
     - The route stage's extraction and sign-off time them.
     - ``top_final_29``'s routed timing and sign-off.
   * - C45
     - minor
     - Flat timing scopes the partition's exceptions by pattern and handles only pins and cells. A port, a hierarchical search, a variable or a continued line would be scoped wrongly, and the count of exceptions set was not checked.
     - Such a line stops the run, and the report judges the count against the lines read times the instances (5b0b6ce).
     - ``make measure-flat-exception-bad``, and the flat figures of ``top_final_29``.
   * - C46
     - note
     - The eco change reruns both levels' eco stages, and the partition's new views rerun the top from its clock tree.
     - Expected: ``top_final_29`` is built from the clock tree on ``pair_final_18``'s views.
     - The stage logs of the build.
   * - C47
     - serious
     - The top's eco cannot make a full repair. ``top_route_29`` missed hold by 0.0004 ns (fast, a frame buffer's ``A_DIN[3]``), and the eco's ``repair_design`` stopped on RSZ-0074 at a net of the route stage's near-ratio diodes, which have no global route. A repair that ran would route in a session of its own and take the trunk up again (C27).
     - The top's global route repairs hold to 0.08 ns, for the 0.03 ns that hold loses from its estimate to the routed extraction at those pins (39507f3). The eco itself is not mended.
     - ``top_final_29``'s routed hold, and a top eco on a database that misses hold.
