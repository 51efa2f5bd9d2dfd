Vaal-CSE design plan
====================

Vaal-CSE is the cluster-and-stub engine of the pixel-strip module concentrator, and it is the whole trigger path of that chip. It is built in IHP SG13G2 with the kit's own single-port SRAMs and runs at 120.24 MHz. Four identical partitions (``cse_pair``), one for each front-end chip pair, turn pixel runs and strip clusters into stubs. The top level (``cse_top``) merges their stubs into 8-crossing frames, sends the frames east to the serializer on a 16-bit port, and holds the register ring controller. The partition is hardened once and placed four times.

Ports, data formats and registers of both levels are given in *Interface of cse_pair and cse_top*. The cycle-by-cycle schedules are given in *Partition schedule* and *Top-level frame schedule*. Where this plan gives a figure as an estimate, the measured figure is entered beside it once the flow has produced it.

Targets
-------

The slow corner is 1.08 V and 125 C with on-chip variation. Hold is also closed at the typical corner and at the fast corner (1.32 V, -40 C).

Two requirements are read as follows. Stubs "sorted by bend" are ordered by bend magnitude first, then crossing, partition and address, with the bend's sign last, so that equal magnitudes of either sign stay together. The input-to-output latency of 16 crossings is counted from the ``clk_bx`` edge that samples a frame's first crossing to the core edge that presents the frame's header with ``ser_strobe`` (48 core cycles).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - target
   * - clocks
     - ``clk_core`` 120.24 MHz, ``clk_bx`` 40.08 MHz, ``clk_ring`` 10 MHz, ``clk_scan`` 25 MHz (shift only)
   * - throughput
     - one crossing every 3 core cycles in each partition, sustained, with no backpressure
   * - latency
     - 14 core cycles in the partition, 48 core cycles (16 crossings) from the west port to the frame strobe
   * - uncertainty
     - setup 3% of each period, hold 50 ps
   * - partition outline
     - 52% utilization, aspect about 1.6:1 with the long side north-south
   * - top channels
     - plain channels between partitions, at most 25 um wide
   * - layers
     - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 for power at the top only
   * - static IR drop
     - 3% per rail
   * - skew
     - 0.6 ns within a domain per level, 0.8 ns flat, ``clk_bx`` and ``clk_core`` within 0.4 ns of each other at crossing flops
   * - insertion delay
     - 3.0 ns per level, 5.1 ns flat
   * - hold buffers
     - under 8% of standard-cell area in the partition, under 10% at the top and flat
   * - west ports
     - input delay 11.0 ns on ``clk_bx``
   * - east ports
     - output delay 3.3 ns on ``clk_core``
   * - ring and scan ports
     - 50 ns each way on ``clk_ring``, 20 ns each way on ``clk_scan``

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 18 12 20

   * - level
     - module
     - instances
     - cells (estimate)
     - cells (measured)
     - SRAMs
   * - partition
     - ``cse_pair``
     - ``u_pair0`` (south) to ``u_pair3`` (north), all R0
     - 17,000 at ``NUM_LABELS`` = 32
     - 19,766 logic cells, buffers apart (``pair_final_13``)
     - 2 x RM_IHPSG13_1P_256x64_c2_bm_bist, 1 x RM_IHPSG13_1P_256x48_c2_bm_bist
   * - top
     - ``cse_top``
     - one
     - 12,000 of its own
     - 20,295 logic cells, buffers apart (``top_final_19``)
     - 2 x RM_IHPSG13_1P_512x64_c2_bm_bist

``NUM_LABELS`` is a parameter of ``cse_pair`` with a default of 24, the value from 24 to 48 whose first synthesis came nearest 17,000 cells, and the instances never override it. Each level has its own sign-off configuration (``signoff/cse_pair.toml`` and ``signoff/cse_top.toml``), and flat timing of the whole hierarchy is a script of the project. The modes are ``func`` and ``shift``. The corners are the kit's slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the SRAMs' fast view is characterized at -55 C.

Partition pipeline
------------------

Each partition takes one crossing on every ``clk_bx`` edge. The latency is fixed, so the top merges the four partitions by alignment.

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - unit
     - function
     - core cycles
   * - ``pair_capture``
     - registers ``fe_word`` on ``clk_bx`` and moves it into the core domain
     - 2
   * - ``row_merge``
     - labels connected runs across rows, merges labels and closes clusters as bounding boxes, owns the label table and both segment-store SRAMs
     - 6
   * - ``strip_store``
     - writes each crossing's strip clusters into the 256x48 SRAM and reads them back when the crossing's pixel clusters reach the correlator
     - in parallel
   * - ``bend_correlator``
     - looks up the bend window of each cluster's column group and matches strip clusters inside it
     - 3
   * - ``window_table``
     - holds the windows and the module-position correction, written over ``cfg_*``
     -
   * - ``stub_builder``
     - keeps the four stubs that come first in the stub order and registers them at the east edge
     - 3

Four runs arrive every three core cycles and one merge handles one run a cycle, so ``row_merge`` has two lanes. Crossings alternate between the lanes by parity. Each lane owns one segment-store SRAM, its own merge and half of the label table (``NUM_LABELS`` / 2 labels), which gives each crossing six core cycles in its lane. The label merge is the critical path. It takes one cycle, is fed by registered SRAM read data, and covers the segment overlap compare, the lowest-label select and the label-table write with bypass. The comparators that find which earlier runs of the word a run touches read only the registered word, which holds through the four steps, so their result is registered in the cycle before the step, and the step masks it with the runs already taken. Labels stay allocated until the correlator has read the crossing's bounding boxes.

Top pipeline
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - stub input registers
     - register each partition's ``stub_word`` beside that partition's east edge and tag each stub with its crossing offset and partition
   * - ``stub_merge``
     - merges the four sorted lists of a crossing by odd-even merges, 4 + 4 and then 8 + 8
   * - ``frame_select``
     - keeps the 15 stubs that come first in the stub order over an 8-crossing frame, by a selection against the kept list and a bitonic merger
   * - ``frame_buffer``
     - packs each frame into its slot in the buffer of the frame's parity (two 512x64 SRAMs)
   * - ``output_formatter``
     - sends a frame as 24 words on ``ser_data`` with ``ser_strobe`` on the header
   * - ``ring_controller``
     - serves ring requests on ``clk_ring`` and reaches the top's registers and each partition's ``cfg_*`` port
   * - ``fcmd_decode``
     - decodes ``fe_fcmd`` on ``clk_bx`` and drives ``bx_resync`` to every partition

The merge and the frame selection move stubs through networks of exchanges, pipelined over the three core cycles of each crossing. ``stub_merge`` uses Batcher's odd-even merge, partitions 0 with 1 and 2 with 3 and then the two pairs. ``frame_select`` compares the kept list with the crossing reversed, which leaves the 15 stubs that come first as a bitonic sequence, and sorts them with a bitonic merger of 16. Each level of a network exchanges pairs of slots at one distance. The merger's pairs are neighbours in a butterfly, but the later levels of an odd-even merge also pair slots that are not (wires 2 and 4 at distance 2, for example). A crossbar in which every output slot gathers every input key needs about 6,000 and-or terms for 15 output slots of 25 bits, and it does not route in the strip's Metal2 and Metal4. No level compares. Every exchange is decided in an earlier cycle from the comparisons between the sorted lists that meet, and the stubs then pass all levels through multiplexers alone, because a compare on each level, with the fan-out of its result to some 50 multiplexer bits, took about 3 ns after placement. A comparison reads only the empty flag and the magnitude, since the lists are in the stub order and the stubs of two lists differ in a known field (the partition, or the crossing for the kept list). *Top-level frame schedule* gives the stages, their registers and how an exchange is decided.

Frame *f* (counted modulo 128 from the core reset) is written into buffer *f* mod 2 at its own slot of eight 64-bit words. The header is built from a table of recent frames when it is sent and is not stored, so the 368 bits of stubs fill six words of the slot. Only the words that will be sent are written and read. Every fourth core edge is a read slot of both buffers, the formatter reads only at read slots and the writer only at the other edges, so no buffer is read and written in one cycle. Because a slot is reused only 128 frames later, frames that close in quick succession after resyncs never overwrite a frame that is waiting or being sent.

Latency
~~~~~~~

The partition's latency is counted from the ``clk_bx`` edge that samples ``fe_word`` to the core edge that presents the crossing's stubs.

========================  ===========
partition stage           core cycles
========================  ===========
``pair_capture``          2
``row_merge``             6
``bend_correlator``       3
``stub_builder``          3
total                     14
========================  ===========

The frame strobe comes 48 core cycles after the ``clk_bx`` edge that sampled the frame's first crossing. The last of the eight crossings is sampled 7 x 3 = 21 core cycles after the first, and its stubs leave the partition 14 cycles later, which leaves 13 cycles to the top.

==========================================  ===========
frame latency share                         core cycles
==========================================  ===========
arrival of the frame's eight crossings      21
partition                                   14
top: register and tag                       1
top: ``stub_merge``                         2
top: ``frame_select``                       3
top: frame close                            1
top: first buffer write                     1
top: first read, at the next read slot      up to 4
top: header on ``ser_data``                 1
total                                       48
==========================================  ===========

In the worst phase of the read slots the path through the buffer has no cycle to spare, because the first buffer word must be in the read register before the first stub word follows the header. The header itself is built from the frame table and has six cycles in hand. *Top-level frame schedule* gives every edge of this path.

Memories
--------

Every SRAM sits behind a wrapper (``cse_sram_256x64``, ``cse_sram_256x48``, ``cse_sram_512x64``) that ties ``A_DLY`` to 1, holds the BIST port inactive and drives ``A_BM`` to all ones. Read data appears after the clock edge of the read and holds until the next read. Sizes are from the kit's LEF views, and every signal pin lies on the macro's long south edge.

.. list-table::
   :header-rows: 1
   :widths: 32 14 16 10 28

   * - macro
     - size (um)
     - area (um2)
     - count
     - use
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 93,181
     - 2 per partition
     - segment store, one per lane
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 70,850
     - 1 per partition
     - strip store
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 150,102
     - 2 at the top
     - frame buffers, ping-pong by frame parity

The timing below is from the kit's Liberty views at a clock-pin slew of 107 ps and a data slew of 29 ps, and the output at 5 fF. Hold is the larger of the rising and falling tables. Setup on ``A_ADDR`` and ``A_DIN`` is negative at every corner, so the write path has no setup concern.

===========================  =========  =========  =========
figure (ns)                  slow       typical    fast
===========================  =========  =========  =========
clock to output, 256x64      5.20       3.10       1.90
clock to output, 256x48      5.31       3.16       1.94
clock to output, 512x64      6.47       3.86       2.37
hold ``A_DIN``, 256x64       1.06       0.64       0.41
hold ``A_DIN``, 256x48       1.09       0.66       0.42
hold ``A_ADDR``              0.92       0.57       0.38
hold, controls               0.48       0.32       0.23
setup ``A_DIN``, 256x64      -0.84      -0.47      -0.26
setup ``A_ADDR``             -0.67      -0.37      -0.22
===========================  =========  =========  =========

The 512x64 rows equal the 256x64 rows except for the clock-to-output delay. The hold requirement grows with the clock-pin slew (``A_ADDR`` 0.85 ns slow at 8 ps, 1.00 ns at 192 ps), so each SRAM clock pin is driven by its own leaf buffer at a slew of about 100 ps at the slow corner. Read data goes straight into a register placed at the SRAM pins.

Clocks and modes
----------------

=============  ==========  ================================  =============================================================
clock          period      source                            contents
=============  ==========  ================================  =============================================================
``clk_core``   8.316 ns    port ``clk_core``                 clusterer, correlator, stub builder, top merge, frame buffers, formatter, core side of the ring controller
``clk_bx``     24.948 ns   port ``clk_bx``                   input capture in each partition, fast-command decode at the top
``clk_ring``   100 ns      port ``clk_ring``, asynchronous   ring side of the ring controller (top only)
``clk_scan``   40 ns       port ``clk_scan``                 every scan flop, in ``shift`` only
=============  ==========  ================================  =============================================================

``clk_bx`` is divided by 3 from ``clk_core`` outside the block with coincident rising edges. The SDC creates it on its own port as a generated clock of ``clk_core`` divided by 3, so the timer knows the edge relation. The setup uncertainties of the four clocks are 0.25, 0.75, 3.0 and 1.2 ns, and every cell and net carries 5% early and late derates.

Each level has its own clock muxes (``cse_clock_mux``) that replace each functional clock by ``clk_scan`` when ``scan_mode`` is 1. Clock gating uses the kit's latch gate with a scan enable (``sg13g2_slgcp_1``) behind ``cse_clock_gate`` in both functional domains.

=========  ===============  =============  ==========================================
mode       ``scan_mode``    ``scan_en``    clocks timed
=========  ===============  =============  ==========================================
``func``   0                0              ``clk_core``, ``clk_bx``, ``clk_ring``
``shift``  1                1              ``clk_scan``
=========  ===============  =============  ==========================================

Scan capture is done in ``func`` and needs no mode of its own (see Scan).

Transfers between clocks
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - from
     - to
     - scheme
   * - ``clk_bx``
     - ``clk_core``
     - Synchronous at 3:1. The core-side capture register loads only on the core edge that follows each bx edge, enabled by a phase tracker (a bx-domain toggle sampled in the core domain and timed as a single-cycle path). A multicycle hold exception on the data bits only relaxes the hold check at the launching edge. Assertions in ``pair_capture`` check that the source register changes only on bx edges and that each crossing is loaded exactly once, also after every reset. The tracker's sampling register is not cleared by ``rst_core_n``, so it keeps tracking through a core reset. The registers on both sides of this boundary (data and toggle) have no asynchronous reset, and the synchronized reset acts on them synchronously, so a reset of one side never makes the other side load a phantom or torn crossing.
   * - ``clk_core``
     - ``clk_bx``
     - Fast-command results and crossing alignment only, timed at 3:1 as synchronous paths, with the same synchronous-reset rule.
   * - ``clk_ring``
     - ``clk_core``
     - Four-phase request and acknowledge through two-flop synchronizers (``cse_sync``). Address and data are held stable while the request is high and are captured by the synchronized request. The ring side resets its request, address and data synchronously to ``clk_ring``, and the request also at once while the core domain is in reset with it, so a request already passed stays high until the next ring edge. The core-side request synchronizer and the read data register are not reset, and the other core-side registers of the handshake reset synchronously from a two-flop copy of the core reset, so the answer loads only at clock edges. An answer stored in the two edges before that copy shows the reset is replaced by status 2, and the acknowledge rises only when no stored answer is that young. An answered flag, also not reset, records that an answer is stored. After a core reset, a request that is already high is answered with the stored answer when the flag is set, and otherwise with status 2 (refused) without the access. A new request is accepted only after the request has fallen. A reset of one side alone can therefore delay or drop an access but never repeats or invents one.
   * - both handshake directions
     -
     - Bounded by ``set_max_delay -ignore_clock_latency`` of one period of the capturing clock, with ``set_false_path -hold``.

The ring side can need two ``clk_ring`` edges (200 ns) to see the acknowledge, which is longer than a core reset of minimum length. The core side would drop the acknowledge unseen if it cleared its request synchronizer, and it would then take the request that is still high as a new one. Keeping the synchronizer, the stored answer and its flag out of reset removes both faults, and status 2 is given only for an access that was not made.

Resets
------

``rst_core_n``, ``rst_bx_n`` and ``rst_ring_n`` are asynchronous and active low. Each level synchronizes each reset in its own domain with ``cse_reset_sync``, so assertion acts at once and release follows two edges of the domain's clock. Each partition synchronizes its own ``rst_core_n`` and ``rst_bx_n``. Each reset port is bounded to its synchronizers by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. When ``scan_mode`` is 1, ``cse_reset_sync`` passes the reset port straight through, so a value shifted through its flops never resets the domain, and the reset's crossing entry is given for ``func`` and ``shift`` separately.

A reset of one domain leaves the others running. The minimum lengths and the result of each reset at the ports are given in *Interface of cse_pair and cse_top*, section Resets. Exceptions to plain asynchronous reset are the registers on both sides of the 3:1 boundary (synchronous reset), the phase tracker's sampling register (not reset by ``rst_core_n``), and the core side's ring request synchronizer, stored answer and answered flag (not reset).

Port budgets
------------

Every port on both levels has a driver (``sg13g2_buf_4``) in the SDC and every output a load of 20 fF. Port budgets count from the mean clock arrival at the registers. In ``shift``, every port that is still timed is held to 20 ns against ``clk_scan``, and ``fe_word`` at the partition to 21 ns for the west band. The partition's budgets follow from the top's timing.

.. list-table::
   :header-rows: 1
   :widths: 26 12 26 36

   * - partition port
     - clock
     - budget
     - derivation
   * - ``fe_word``
     - ``clk_bx``
     - input 12.0 ns max, 0 min
     - the top's 11.0 ns plus 1.0 ns for the west-band buffer and the wire into the partition
   * - ``bx_resync``
     - ``clk_bx``
     - input 12.474 ns max, 0 min
     - half the period, from a register in the strip
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_core``
     - input 4.158 ns max, 0 min
     - half the period, which covers the 4 mm from the ring controller at the north end to ``u_pair0``
   * - ``stub_word``, ``stub_strobe``, ``cfg_ack``, ``cfg_rdata``
     - ``clk_core``
     - output 4.574 ns max, 0 min
     - 55% of the period left to the top, 3.49 ns inside after the setup uncertainty
   * - ``scan_in``
     - ``clk_scan``
     - input 25 ns max
     - half-cycle hop from the lockup latch upstream
   * - ``scan_out``
     - ``clk_scan``
     - output 15 ns max
     - lockup latch at the port, half-cycle hop

Transitions
-----------

The slow library allows 2.507 ns of transition on every input pin, and the SRAMs' data and address pins allow 0.595 ns. Both levels are built to tighter limits, which the flow's SDC sets. The sign-off modes hold the clock limit too and leave the data limit at the library's.

=================  ===============  ===============================================================================
nets               limit, slow      reason
=================  ===============  ===============================================================================
data               1.2 ns           half the library's limit. Routed and extracted, long nets carried up to 21% more capacitance than their estimate (``pair_eco_01``), and a net held only to 2.5 ns in the flow reached 2.70 ns at sign-off (``pair_final_07``)
clock              0.22 ns          150 ps at the typical corner, the clock-pin limit, times 1.46, the ratio of ``sg13g2_buf_8`` delays at the slow and typical corners
=================  ===============  ===============================================================================

With the data limit in place before the clock tree, placement repair buffers long nets while there is still room beside them. Every SRAM data output drives an ``sg13g2_buf_1`` placed just outside the macro's halo, level with its pin, so that the macro pin sees one buffer input and the wire to the register that reads it hangs on a cell. The placer draws each reading register to its buffer, and with an ``sg13g2_buf_4`` there the read paths kept at least 1.87 ns of setup slack at sign-off (``pair_final_12``), so the smallest buffer is used.

Floorplan
---------

Partition
~~~~~~~~~

Utilization is the standard-cell area (fill and decap aside) over the core area less the macros and their halos. With a cell area *A*\ :sub:`cells`, macro and halo area *A*\ :sub:`macro`, utilization 0.52 and aspect 1.6:1,

*A*\ :sub:`core` = *A*\ :sub:`cells` / 0.52 + *A*\ :sub:`macro`, width = sqrt(*A*\ :sub:`core` / 1.6), height = 1.6 x width.

The width is snapped to the 0.48 um site and the height to the 3.78 um row, and a core margin of 10 um on each side gives the outline. The cell area below is estimated from the planned cell count. The measured column is the final layout of ``pair_final_13`` (``make measure-area``), whose core is held at the outline of the RTL freeze. Its registers include the 16 lockup latches, its other cells the logic, tie cells, port buffers and SRAM output buffers, and its clock tree and repair the tree with its clock gates, the repair and hold buffers and the diodes, 20% of the rest. The cells fill 53.25% of the core less the macros and their halos. The outline is derived again with the same formula from the first synthesis, where the floorplan script takes the synthesized cell area with every flop counted as its scan version and adds 15% for tree and repair.

==============================================  ===================  =================
quantity                                        estimate             measured
==============================================  ===================  =================
scan flops (``sg13g2_sdfrbpq_1``, 63.50 um2)    3,200, 203,213 um2   2,494, 158,112 um2
other cells (about 10.5 um2)                    13,800, 144,900 um2  18,516, 161,834 um2
clock tree and repair                           15%, 52,217 um2      20%, 64,858 um2
standard-cell area *A*\ :sub:`cells`            400,330 um2          384,803 um2
macros                                          257,211 um2
halos (10 um on every side)                     51,636 um2
*A*\ :sub:`core`                                1,078,712 um2        1,031,450 um2
core                                            821.28 x 1315.44 um  802.56 x 1285.20 um
outline                                         841.44 x 1338.12 um  822.72 x 1307.88 um
==============================================  ===================  =================

The 256x64 macro is 784.48 um wide and cannot lie flat in an 821 um core with its halos. The SRAMs are therefore rotated into columns 118.78 um wide with their pin edge facing the logic that uses them. R90 puts the pins on the east side of a column and R270 on the west. Over the macros only Metal5 is free for signals, and Metal5 runs east-west, so data crosses the columns from west to east along the data flow. The columns are centred on the height, which leaves logic bands of about 255 um free to the north and south of the 256x64 columns.

======================  ===========  =====================  ============================================
band, west to east      width (um)   macro orientation      contents
======================  ===========  =====================  ============================================
capture band            46                                  ``pair_capture``, its hold delay cells
ping segment SRAM       138.78       R90, pins east
``row_merge``           185                                 both lanes and the label table
pong segment SRAM       138.78       R270, pins west
strip SRAM              138.78       R90, pins east
east band               155                                 ``strip_store``, ``bend_correlator``, ``window_table``, ``stub_builder``
======================  ===========  =====================  ============================================

The SRAM columns include their halos. The logic bands share the 386 um left by the columns in the ratio 12 : 48 : 40, and the floorplan script keeps these shares, the halos and the pin sides, and finds macros and pins by query. The core is held at 802.56 x 1285.20 um, the outline of the RTL freeze, which the partition's area goal of 1,080,000 um2 allows.

The lanes of ``row_merge`` are placed without fences. The lane logic needs about 90,000 um2 and the buffers that repair adds, and fenced at the SRAMs' mid-height, side by side or stacked, it overfilled the channel (density 0.82 over the SRAMs' height), so that legalization pushed cells up to 229 um away and global routing overflowed over the SRAM columns (``pair_cts_03``). The wider channel keeps each lane's ``segment_word`` registers and merge logic between its SRAM's pins and the other lane's, and every SRAM data output is buffered at its pin, so the long wire to the register lies on the read path, which has slack. The ``fe_word`` pins lie over the middle 60% of the west edge (803 um). The capture band holds about 224 flops and up to 224 delay cells, about 17,500 um2 of cells, which is 45% utilization over that length. Along the pin edge of each SRAM, just outside its halo, a band 10 um wide is held at 50% placement density for the hold repair of that SRAM's inputs (see SRAM input hold).

Top
~~~

The four partitions stand in one column near the west edge with ``u_pair0`` at the south, so that each front-end port runs straight into its partition. The die follows from the partition outline (*W*\ :sub:`p` x *H*\ :sub:`p`), the west band *b*, a routing gap *g*, the strip *S*, the channel *c* and an end margin *m*:

width = *b* + *g* + *W*\ :sub:`p` + *S*, height = 4 *H*\ :sub:`p` + 3 *c* + 2 *m*.

========================  =================  ==================================================================
dimension                 value (um)         reason
========================  =================  ==================================================================
west band *b*             10                 port buffer and antenna diode for each of the 456 west inputs
routing gap *g*           5                  between the band rows and the partitions' west edges
channel *c*               20                 plain, between partitions, within the 25 um allowed
end margin *m*            20                 scan and ring routing south of ``u_pair0`` and north of ``u_pair3``
strip *S*                 311                frame buffer column of 211.3 um with halos, and 100 um of rows beside it
die, estimate             1,168 x 5,452      6.37 mm2 from the partition estimate
die, measured             not yet measured
========================  =================  ==================================================================

Each west input needs a port buffer (``sg13g2_buf_2``, 9.07 um2) and an antenna diode (``sg13g2_antennanp``, 5.44 um2), 6,619 um2 for all 456 inputs. The 112 pins of one partition lie over about 800 um of its edge at a pitch of 7.2 um, and that length of the band offers 8,000 um2, so the band is 20% used where it is densest. Channels hold no cells. A 20 um channel gives 47 tracks on each of Metal3 and Metal5 (pitch 0.42 um) for the eight ``fe_fcmd`` wires that enter at the mouth of the channel between ``u_pair1`` and ``u_pair2``, and Metal2 and Metal4 carry the 16 scan links that cross each channel between partitions.

The top's own logic and the two frame buffers fill the strip east of the column. The stub input registers sit beside each partition's east edge. ``stub_merge``, ``frame_select`` and the frame buffers are at mid-height, with the frame buffers stacked north-south in one column, rotated with their pins facing west towards the selection logic. The formatter is at the east edge beside ``ser_data``, and the ring controller and the test logic are at the north end. Clock and reset ports enter at mid-height on the east edge.

Power grid
----------

The partition has Metal1 followpins, Metal5 horizontal straps and TopMetal1 vertical straps, and its supply pins are the TopMetal1 straps. Each Metal5 strap lies over a rail of its own net. The rails reach TopMetal1 by stacked vias at every TopMetal1 strap, those under a Metal5 strap included, and each overlap of rail and strap is also joined once at its middle. A rail is never joined to its strap along the whole overlap, because that row of stacked vias closes Metal2 to Metal4 to every north-south wire (pair_grt_02). The rotated SRAMs' Metal4 supply pins run east-west, so they are joined from TopMetal1 by stacked vias down to Metal4 in a macro grid, and no Metal5 strap is drawn over a macro, which keeps Metal5 free for signals there. ``VDDARRAY`` of every SRAM is connected to ``VDD``.

The top has TopMetal2 horizontal straps over the whole die, and TopMetal1 vertical straps and Metal1 followpins in the strip and the west band. The rails reach TopMetal1 by stacked vias. Metal5 carries no strap at the top, so that it stays free for signals over the frame buffers, where it is the only signal layer. Each partition's TopMetal1 pins are joined from TopMetal2. The top's supply pins are its TopMetal2 straps.

The static drop of the two levels adds, so the 3% per rail is shared out. Each level's drop is measured from its own supply pins at the typical corner.

===========  ==========  ============  ============
level        share       at 1.20 V     at 1.08 V
===========  ==========  ============  ============
partition    1.5%        18.0 mV       16.2 mV
top          1.5%        18.0 mV       16.2 mV
total        3.0%        36.0 mV       32.4 mV
===========  ==========  ============  ============

In the partition the Metal5 and TopMetal1 straps are at a pitch of 75.6 um (20 rows). The drop is measured from the first placement onwards, and the pitch is reduced if a level exceeds its share.

Antennas
--------

The kit allows a cumulative ratio of 200 between a net's metal area and its gate area where no diode protects the net. Every partition input that reaches a gate has a diode on the free site nearest its pin, placed before global routing, and the partition's LEF gives each pin the gate and diffusion area behind it, so the top's check counts the partition's gates. The top puts a diode beside every gate on a trunk net and beside every SRAM clock pin before global routing, since the router left trunk nets open when diodes came later (DRT-0206, ``top_final_20``). Both levels repair the violations of OpenROAD's own check after detailed routing and after the eco.

OpenROAD's check reads a little below the kit's deck. The deck found four top nets at 200.1 to 201.3 that OpenROAD put at 198.9 to 199.7, and inside the partition an SRAM input at 206.8, where the SRAM's abstract gives 0.201 um2 of gate and the deck counts 0.180 um2 drawn (``top_final_24``). Every gate pin whose cumulative ratio in OpenROAD's check is within a margin of its limit therefore gets a diode beside it, and its net is routed again on the guides of its last global route. The margin is 15% in the partition and on SRAM pins, and 3% on the top's standard-cell pins, where 15% took 82 nets (``top_final_25``). The partition places these diodes at its antenna stage. The top places them at its route stage, in the first route's session, because a route in a session of its own takes the trunk up again (see the trunk below); in ``top_final_27`` that gave 179 diodes on 164 nets, and the deck passes the whole top. An incremental global route in that session sent such nets round its congested cells (``pair_antenna_16b``), and ``repair_antennas`` applies its margin to the partial ratios alone (``pair_antenna_16a``). The kit's deck, with a diode counted only where the layers of its step join it, decides on the top's final GDS (``make measure-antenna``).

Clock tree
----------

Clock ports, ``clk_scan`` included, enter at mid-height on the east edge. The root of every clock sits just west of the frame-buffer column at the ports' height, with the top's clock muxes (``cse_clock_mux``) beside it.

Trunk
~~~~~

Each of ``clk_core``, ``clk_bx`` and ``clk_scan`` has one balanced trunk to the four partitions' clock pins. From its root a shared segment runs west to the column's east edge and splits there into a north and a south segment, each ending midway between its two partitions' clock pins, where it splits again into one branch for each partition. Every root-to-pin path is about 2.4 mm long and passes the same four ``sg13g2_buf_16`` (root, corner, mid-segment and split), so the four pins arrive together and each pair shares its segment. The three trunks have their buffers at the same places, so ``clk_scan`` leaves every tap where ``clk_core`` does and ``shift`` is balanced like ``func``.

The trunk's nets take a non-default rule on Metal4 and Metal5, derived from the kit's technology LEF:

========================  ================  =================  ==================================================
figure                    default           trunk rule         source
========================  ================  =================  ==================================================
width                     0.20 um           0.40 um            ``WIDTH`` of Metal4 and Metal5
spacing                   0.21 um           0.42 um            the spacing table, 0.24 um for wires 0.39 um wide
sheet resistance          0.103 ohm/sq      0.103 ohm/sq       ``RESISTANCE RPERSQ``
resistance                0.515 ohm/um      0.258 ohm/um       sheet resistance over width
========================  ================  =================  ==================================================

Doubling the width halves the resistance, and doubling the spacing keeps the coupling of the wider wire below that of a default one. The router keeps every clock net that drives no register on Metal4 and Metal5 (``set_routing_layers -clock``), the trunk's and the top's inner tree nets alike, because its clock layer range can't be given to single nets. The leaves take the signal layers. A partition's clock pin counts as a sink, so each branch from its split to the pin is a leaf net, and left to the router the branches ran about 660 um on Metal2 at the default width with jogs of their own. In ``top_final_26`` the branch to ``u_pair2``'s ``clk_bx`` pin jogged some thirty times, at 640 ohm against 340 to 403 ohm for the other three, and ``clk_bx``'s pins came 0.059 ns apart at the slow corner. The branches' guides are therefore drawn after global routing: up from the split buffer to Metal5, east to one gcell column, along it on Metal4 to the pin's row and back on Metal5 and Metal3 to the pin. Half of that column's Metal4 is held back from the global route. The column lies four gcells east of the easternmost split buffer, which in this floorplan falls between the columns whose tracks the grid's vias take; in such a column the router left the guides for Metal2 (``top_grt_28``), and the script does not check for one (review finding C30). With this the branches run 652 to 675 um on Metal4 and the pins came 0.038, 0.048 and 0.022 ns apart for ``clk_core``, ``clk_bx`` and ``clk_scan`` at the slow corner (``top_final_27``, ``runs/top_grt_28_branches.rst``). The north half still arrives 0.03 to 0.05 ns after the south for ``clk_core`` and ``clk_bx``. Where two trunk nets share rows in one column, the detailed router swaps their tracks at its workers' edges, about every 50 um, and each swap adds two vias of 20 ohm a cut. Columns of their own for each clock's shared segments and branches took those swaps out of the branches but moved the spread to the splits and cost setup (``top_grt_31``, ``runs/top_grt_31_trunk_columns.rst``), so the flow keeps the one column. The clock script judges the four pins of each clock within 0.05 ns at every corner and mode. A buffer beside each pin also took the branches to Metal4 and Metal5, but as a fifth ``sg13g2_buf_16`` it put the pins about 0.165 ns later (``top_grt_26``).

A detailed route in a session of its own, on the routed top, finds 18 places where the first route's session left neighbours nearer to the trunk than its rule allows, and routes the trunk nets again to clear them. After the antenna stage's rounds did so in ``top_grt_29``, the pins spread to 0.205 ns (``runs/top_antenna_27.rst``). The stages after the route stage therefore keep the router out where they can, and the pin spread in ``make measure`` shows whether one did not.

The buffers stand at most 700 um apart. At global route on the rule (a trial on ``top_final_19``'s tree stage), a 615 um segment of ``sg13g2_buf_16`` took 0.023 ns of wire delay and reached 0.092 ns of transition at the slow corner, against 0.032 ns on 595 um at default width, so the 0.22 ns clock limit leaves room at this spacing.

Top's own trees
~~~~~~~~~~~~~~~

Synthesis gives one ``sg13g2_slgcp_1`` to each enable, and the largest enable groups held up to 379 registers. Before the tree is built, every gate is split into copies with the same clock and enables, each driving at most eight registers in a compact group (the group's outline is halved along its longer side until every group holds at most eight and spans at most 150 um in x and in y), and every gate and copy stands at its group's centre. A gate of eight ``clk_ring`` registers over 567 um, which a split by count alone had left where synthesis put it, fed its tree buffer over a 300 um net at 0.613 ns of transition at the slow corner (``top_final_21``, review finding C4). At 150 um the 34 gates of that placement give 407 groups, against 338 by count alone; a span of 70 um for gates and register groups alike added about 95,000 um2 of cells at the tree stage (``top_final_22``). The tree builder then puts one buffer below each copy, so a gate drives one buffer input and its transition stays well under 0.22 ns, where one gate on 15 clock pins would reach 0.27 to 0.32 ns. The registers that no gate drives are grouped by count alone, eight at most, each group behind an ``sg13g2_buf_8`` at its centre, so that the tree sees one kind of branch. An ``sg13g2_buf_2`` there fed its tree buffer over 222 um at 0.252 ns of transition (``top_final_24``), and splitting these groups to 150 um like the gates gave 398 groups against 98 and 47,559 um2 more cells at the tree stage (``top_cts_25``).

Once the tree is built, a clock load more than 500 um from its driver, counted from cell centre to cell centre, goes behind an ``sg13g2_buf_16`` halfway between the driver and the centre of the far loads, in rounds until no clock net reaches farther. A buffer of the middle band's tree drove leaf buffers up to 1,156 um away, whose inputs reached 0.232 to 0.270 ns of transition at the slow corner, while nets of 565 and 612 um stayed within the limit (``top_final_24``). On that placement the rule adds six buffers that stay, one pair of them in series, since a load of the longest net is still more than 500 um from the first buffer.

The sinks of ``clk_core`` within the trunk's two splits hang from the root's mux. The sinks beyond the north split (the frame buffers, the formatter and the stub registers of ``u_pair3``) and beyond the south split hang from the trunk at the far partition's clock pin, each band behind a copy of the core clock mux fed by the ``clk_core`` and ``clk_scan`` branches of that partition. From a single root at mid-height the tree had to span 4 mm, padded its near branches to the far ends and spread its registers over 0.66 ns at global route (``top_cts_20``, ``runs/top_final_20_clock.rst``). The registers of a module that holds an SRAM hang from that SRAM's band whatever their height: the frame buffer's pack registers lie up to 300 um either side of the north split, and once its gate copies stood at their groups' centres some of them came from the middle band, 0.07 ns before the SRAM's clock at the fast corner against the 0.38 ns of hold that its data inputs need, and the eco put 496 delay cells at those inputs (``top_final_23``). ``clk_bx`` and ``clk_ring`` keep their root. Each mux drives its tree through a chain of ``sg13g2_buf_2`` on short nets and an ``sg13g2_buf_16`` tap, so the tree's root stays on a strong driver whatever the chain's length. The tree builder once took the ``clk_scan`` port's net to the muxes for a clock net of its own and put two buffer stages ahead of them, which made ``clk_scan`` 0.32 ns later than ``clk_core`` at the top's registers (``top_final_19``). The muxes' scan inputs are therefore off the port while the trees are built.

Balance
~~~~~~~

The tree stage sets each chain from placement estimates, which give the trunk's wide nets the resistance of every other clock net. A balance stage of its own then routes the top globally and, on those parasitics, sets every chain again, taking buffers out as well as putting them in, so that each band's registers meet the partitions' mean (their pin arrival plus the midpoint of the view's clock-tree path) plus 0.09 ns, and never more than 2.80 ns (``top_register_latency``). The ``clk_bx`` band is set instead against the ``clk_core`` registers that launch into or capture from ``clk_bx`` registers, since the two clocks share no cell at the top. The 0.09 ns is the difference that ``top_final_19`` showed between global route and the routed extraction: 0.166 ns earlier at the top's registers, 0.075 ns at the partitions' pins. A leaf net whose registers all come more than 0.30 ns before the latest register of its band then takes ``sg13g2_buf_1`` stages ahead of its driver, and the chains are set once more. An SRAM clock pin keeps at most 0.2 ns of advance on the registers' mean (see *SRAM clock advance*). Its delay stages leave an SRAM's clock pin at the end of a Metal2 net that the kit's antenna deck found at a ratio of 235 (``top_final_21``), so every SRAM clock pin takes a diode beside it before global routing.

Clock transition is a sign-off constraint of both levels in both modes (``set_max_transition -clock_path 0.22``), which sign-off's electrical check judges at every clock pin at the slow and fast corners and the project's clock script at every clock-tree pin at each corner.

Inside the partition the tree builder balances about 3,500 sinks behind the clock gates, with ``sg13g2_buf_8`` at the leaves and ``sg13g2_buf_16`` above them. With the mux (0.30 ns slow), the gate (0.24 ns slow) and about 0.23 ns for each of the five buffer levels with wire, the partition's insertion delay is about 1.7 ns at the slow corner. The tree builder also grew a tree of its own on the ``clk_scan`` port's net, an ``sg13g2_buf_16`` and two ``sg13g2_buf_8`` ahead of the two clock muxes, which put the partition's registers 0.21 ns later in ``shift`` than in ``func`` at the tree stage (``pair_final_13``) and flat ``clk_scan`` skew at 0.802 ns (``top_final_21``). The two lower buffers are taken out once the tree is built, and the muxes take the output of the first, which stays as the port's buffer: sign-off's electrical check wants a buffer or pad at every port that switches, and ``clk_scan`` switches in ``func`` without being a clock there, so with no buffer at all it failed (``pair_final_14``). At the tree stage the registers' mean arrival in ``shift`` is then 0.12 ns after that in ``func`` at the slow corner (``pair_final_15``), against 0.22 ns with the port's tree (``pair_final_13``) and 0.01 ns with no buffer (``pair_final_14``).

Insertion-delay budget
~~~~~~~~~~~~~~~~~~~~~~

The trunk and the partition's own tree add up at the partition's registers, while the top's own registers must stay within the 3.0 ns limit per level. All ``clk_core`` sinks of the hierarchy must then fall within one 0.8 ns window. With 1.3 ns of trunk and 2.5 ns inside the partition, the partition's sinks reach 3.8 ns while the top's stop at 3.0 ns, so the difference alone takes the whole 0.8 ns, and with 0.6 ns of skew per level (partition 3.2 to 3.8 ns, top 2.4 to 3.0 ns) the flat skew is 1.4 ns. The budget is therefore set so that trunk plus partition latency is at most 3.2 ns.

The first budget gave the trunk 1.2 ns and the partition 1.4 to 2.0 ns. The balanced trunk reaches the partitions' pins at 0.80 to 0.89 ns (late arrivals, ``top_final_21``), so the split is re-derived from what is built: the trunk keeps 0.9 ns, and the partition's share becomes 1.5 to 2.3 ns, which its tree meets at 1.75 to 2.21 ns (``pair_final_13``). The flat window is unchanged.

In release 1.4 the trunk's latest pin comes at 0.912 ns (``clk_core``, late arrival) and the partition's ``clk_scan`` tree reaches 2.359 ns, over their shares by 0.012 and 0.059 ns. The flat sinks, which the split is there to hold, stop at 3.047 ns for ``clk_core`` and 3.140 ns for ``clk_scan`` (``make measure``, slow), inside the 3.2 ns window. The shares are reported beside the measured figures and are not judged.

=====================================  ============  ======================================  ==========================================
item                                   budget (ns)   arithmetic                              built, slow corner (ns)
=====================================  ============  ======================================  ==========================================
trunk, clock port to partition pin     0.9                                                   0.80 to 0.89 (``top_final_21``)
partition, clock pin to sink           1.5 to 2.3    per level, within 3.0 and 0.6 ns skew   1.75 to 2.21 (``pair_final_13``)
partition sinks, flat                  2.4 to 3.2    0.9 + 1.5 to 0.9 + 2.3                  up to 3.03 (``top_final_21``, flat)
top sinks, flat and per level          2.4 to 3.0    within 3.0 and 0.6 ns skew              2.45 to 2.87 (``top_final_21``)
all ``clk_core`` sinks, flat           2.4 to 3.2    3.2 - 2.4 = 0.8 ns skew, 3.2 ns within  0.570 ns skew (``top_final_21``, flat)
                                                     5.1
=====================================  ============  ======================================  ==========================================

The windows are limits. The trees are built to sit inside them with registers spread over at most 0.3 ns (see the next section), and the top delays its own registers to the window above. The same windows hold for ``clk_bx`` and for ``clk_scan`` in ``shift``. The ``clk_bx`` trees are built to the same latency as the ``clk_core`` trees at the capture band, and the project's clock script adds delay at the ``clk_bx`` root when the two differ at crossing flops by more than 0.3 ns, which leaves 0.1 ns of the 0.4 ns limit for the chip's own difference at the two ports. The skew and insertion script measures every window per level and flat, at every corner and in both modes, with SRAM clock pins counted as sinks.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Every SRAM clock pin is a ``clk_core`` sink, and no target exempts it, so the advance must fit within the 0.6 ns skew window of its level. The advance is therefore capped at 0.3 ns at the slow corner. SRAM clock pins sit at the start of the window and every register in the last 0.3 ns of it.

======================  ============================  ============================
sinks                   partition (flat, ns)          top (ns)
======================  ============================  ============================
SRAM clock pins         2.6                           2.4
registers               2.9 to 3.2                    2.7 to 3.0
======================  ============================  ============================

Tree delays at the fast corner are about half of those at the slow corner (``sg13g2_buf_8`` 0.168 and 0.088 ns), so the advance is about 0.15 ns fast. Both windows hold at every corner because the spread shrinks with the delays.

The advance lends time to the read path and takes it from the write path. A read launched at the SRAM clock and captured at the pins has 8.316 - 0.25 + 0.3 - 5.20 = 3.16 ns for the 256x64, 3.06 ns for the 256x48 and 1.90 ns for the 512x64 at the slow corner, before the capturing register's setup. The write path loses 0.3 ns but has negative setup at the SRAM pins, so it keeps about a full period.

SRAM input hold
~~~~~~~~~~~~~~~

The hold slack at an SRAM input driven straight from a register is the advance plus the register's clock-to-output delay less the SRAM's hold requirement, the hold uncertainty and the on-chip variation. The repair needed is the negative of that. The worst case is a register next to the pin with no logic between.

===================================================  ==========  ==========
term (ns)                                            slow        fast
===================================================  ==========  ==========
advance                                              0.30        0.15
``sg13g2_sdfrbpq_1`` clock to output, minimum        0.315       0.147
hold uncertainty                                     0.05        0.05
variation (5% on about 1.3 ns of unshared clock)     0.13        0.07
===================================================  ==========  ==========

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 14 34 16

   * - pin group
     - pins
     - need slow (ns)
     - need fast (ns)
     - cells per pin
     - area (um2)
   * - ``A_DIN``
     - 176
     - 0.655
     - 0.243
     - ``sg13g2_dlygate4sd3_1`` and ``sg13g2_dlygate4sd1_1``
     - 5,429
   * - ``A_ADDR``
     - 24
     - 0.484
     - 0.199
     - ``sg13g2_dlygate4sd3_1``
     - 392
   * - controls
     - 9
     - 0.047
     - 0.051
     - ``sg13g2_dlygate4sd1_1``
     - 131
   * - total
     - 209
     -
     -
     -
     - 5,951

Derated by 5% early, ``sg13g2_dlygate4sd3_1`` (16.33 um2) gives 0.555 ns slow and 0.259 ns fast, and ``sg13g2_dlygate4sd1_1`` (14.52 um2) 0.211 and 0.098 ns. The pin counts are two 256x64 macros (64 data, 8 address and 3 control pins each) and one 256x48 (48, 8 and 3). ``A_BM`` is tied and has no hold check. Without the advance the same pins need 6,635 um2, and with an advance of 0.8 ns they would need 2,555 um2. The cap therefore costs about 3,400 um2 a partition. A 256x64 needs 2,148 um2 and the 256x48 1,655 um2, while the 10 um band at 50% density along their pin edges leaves 3,922 and 2,982 um2, so the repair uses a little over half of the room reserved for it. The 5,951 um2 is 1.5% of the partition's standard-cell area and 19% of its 8% budget. The frame buffers at the top need 4,329 um2 by the same rule (128 data, 18 address and 6 control pins) in bands of the same kind.

Scan
----

The design has full scan with 16 chains. Each partition carries 16 chain segments of about 200 flops and the top 16 of about 130, so a chain is about 930 flops long and a load takes about 37 us at 25 MHz. Chains are ordered by placement and by domain. A lockup latch (``sg13g2_dllrq_1``) sits at every change of clock tree within a chain and at each partition's ``scan_out``, so the partition's scan ports are budgeted as a half-cycle hop. Chains enter at the north into ``u_pair3``, run down to ``u_pair0``, and return north through the top's own segments, which end on rising-edge flops beside ``scan_out``. No chain ends on a synchronizer's first stage. The flow inserts scan before the power grid, and chains are stitched after global placement.

Shift
~~~~~

In ``shift`` every functional clock is replaced by ``clk_scan``, and each reset synchronizer passes its reset port through, so a shifted 0 clears no domain. The reset ports are held high for the whole test.

Capture
~~~~~~~

Capture is done in ``func``, one functional clock domain at a time. A capture with ``scan_mode`` still at 1 would clock every domain on one ``clk_scan`` edge, and the bx-to-core and ring-to-core paths have no hold check in ``func``. Dropping ``scan_mode`` makes the reset synchronizers' shifted values take effect, so they are loaded with ones first. The procedure is:

#. Shift the pattern in, with a 1 in both stages of every reset synchronizer.
#. Stop ``clk_scan`` and hold every functional clock port low.
#. Drop ``scan_en``, then ``scan_mode``, with all clocks low, so that the clock muxes and gates switch without a pulse.
#. Pulse exactly one of ``clk_core``, ``clk_bx`` and ``clk_ring`` once, with the others held low.
#. Raise ``scan_mode``, then ``scan_en``, with all clocks low, and shift the response out while the next pattern goes in.

Each step waits at least one ``clk_scan`` period before the next clock edge. A domain that is not pulsed keeps its loaded state, so no path between domains is launched and captured by one edge. Paths inside the pulsed domain have the ``func`` hold check.

The shift simulation runs every chain from ``scan_in`` to ``scan_out`` and must show the expected length of every chain, an exact flush of a pattern that loads 0 and 1 into every flop (every reset synchronizer flop included), no reset of any domain during shift, and no unknown value at ``scan_out``. The capture simulation runs once for each domain (``clk_core`` and ``clk_bx`` in each partition, and ``clk_core``, ``clk_bx`` and ``clk_ring`` at the top). It must show that no reset synchronizer output falls, that every flop of the pulsed domain captures the value that the unscanned netlist computes from the loaded state, that every flop of the other domains keeps its loaded value, and that the unloaded response matches.

Hold plan
---------

Hold-buffer area is the area of the cells that hold repair inserts. It must stay under 8% of the standard-cell area in the partition and under 10% at the top and flat, and the project's hold-buffer report gives it per level with the hold slack at each corner.

===========  ======================  ===================  ===================  ==============
level        standard cells (um2)    budget (um2)         estimate (um2)       measured (um2)
===========  ======================  ===================  ===================  ==============
partition    400,330                 32,026 (8%)          15,848 (4.0%)        not yet measured
top          271,686                 27,169 (10%)         9,047 (3.3%)         not yet measured
flat         1,873,006               187,301 (10%)        72,439 (3.9%)        not yet measured
===========  ======================  ===================  ===================  ==============

The top's cell area is estimated like the partition's, with 2,080 scan flops, 9,920 other cells and 15% for tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - source
     - fix in the architecture
     - partition (um2)
     - top (um2)
   * - SRAM inputs
     - capped clock advance, delay cells in the reserved band at each pin edge
     - 5,951
     - 4,329
   * - ``fe_word`` inputs
     - budgets from the mean clock arrival, up to two ``dlygate4sd1_1`` a bit in the capture band
     - 3,251
     -
   * - scan hops
     - lockup latches between trees, one ``dlygate4sd1_1`` on one hop in ten within a tree
     - 4,645
     - 3,019
   * - ``cfg_*`` and the top's paths into partitions
     - one ``dlygate4sd3_1`` on each of the 26 ``cfg_*`` inputs of each partition at the top, margin in the partition
     - 2,000
     - 1,698
   * - bx-to-core capture
     - phase-enabled capture, multicycle hold on the data bits
     - 0
     - 0
   * - ring-to-core paths
     - bounded, no hold check, data held stable by the handshake
     - 0
     - 0
