Integration of cse_top and cse_pair
===================================

``cse_top`` is the cluster-and-stub engine of the concentrator as one hard block. It contains four ``cse_pair`` partitions in a column along its west edge and, in a strip along its east edge, the merge, the frame buffers, the formatter and the ring controller. Front-end words enter on the west edge, stub frames leave on the east edge, and the register ring and the scan ports are on the north edge. The partition is itself a hard block, built once and placed four times in R0. The chip team places ``cse_top``, the top's own flow places ``cse_pair``, and flat timing reads the views of both, so both blocks are described here.

Release 1.5 (commit 138a499, ``runs/release_1_5.rst``) hands off ``pair_final_19`` and ``top_final_30``, the repaired RTL, rebuilt file for file from a clean checkout. The partition is signed off and the top is not. The partition's sign-off passes 30 checks with setup slack of 0.011 ns and hold slack of 0.014 ns. The top's sign-off, built on ``pair_final_19``'s views, passes 30 checks. It meets setup by 0.331 ns and hold by 0.006 ns in both modes at every corner, with the ports' 0.1 ns between ``clk_bx`` and ``clk_core`` in every check between them, and its mutants stay open at 24 of 30 against 26, with the same six survivors as before. No clock-tree pin of the top exceeds the 0.22 ns clock transition (worst 0.213 ns). The trunk's four partition clock pins arrive within 0.038 ns of each other for every clock at every corner (``clk_scan``, slow corner, the widest).

Release 1.4 (commit abb5eed, ``runs/release_1_4.rst``) handed off ``pair_final_16`` and ``top_final_27``, rebuilt file for file from a clean checkout. The partition is signed off and the top is not. The partition is the one of release 1.3. The top's sign-off, built on ``pair_final_16``'s views, passes 30 checks. It meets setup by 0.334 ns and hold by 0.015 ns in both modes at every corner, and its mutants stay open at 24 of 30 against 26, with the same six survivors as before. No clock-tree pin of the top exceeds the 0.22 ns clock transition (worst 0.211 ns). The kit's antenna deck, which the project runs on the top's GDS with a diode counted only where the layers of its step join it, finds no net over the ratio of 200 on the whole top. The trunk's four partition clock pins arrive within 0.048 ns of each other for every clock at every corner (``clk_bx``, slow corner, the widest).

Release 1.3 (commit 9a80fbb, ``runs/release_1_3.rst``) handed off ``pair_final_16`` and ``top_final_26``, rebuilt file for file from a clean checkout. The partition is signed off and the top is not. The partition's sign-off passes every check (SIGNOFF PASS, 30 checks), with setup slack of 0.162 ns and hold slack of 0.054 ns. The top's sign-off, built on ``pair_final_16``'s views, passes 30 checks. It meets setup by 0.452 ns and hold by 0.011 ns in both modes at every corner, and its mutants stay open at 24 of 30 against 26, with the same six survivors as before. No clock-tree pin of the top exceeds the 0.22 ns clock transition. The kit's antenna deck, which the project runs on the top's GDS with a diode counted only where the layers of its step join it, finds two top nets over the ratio of 200, at 200.27 and 200.32, and none inside the partition, so the chip's own antenna check of the assembled layout must still include the partitions' gates. The trunk's four partition clock pins arrive up to 0.059 ns apart (``clk_bx``, slow corner).

Release 1.2 (commit 082db8d, ``runs/release_1_2.rst``) handed off ``pair_final_15`` and ``top_final_24``, rebuilt file for file from a clean checkout. The partition is signed off and the top is not. The partition's sign-off passes every check (SIGNOFF PASS, 30 checks), with setup slack of 0.148 ns and hold slack of 0.054 ns. The top's sign-off, built on ``pair_final_15``'s views, passes 30 checks. It meets setup by 0.349 ns and hold by 0.014 ns in both modes at every corner, and its mutants stay open at 24 of 30 against 26, with the same six survivors as in release 1.1. The kit's antenna deck, which the project runs on the top's GDS with a diode counted only where the layers of its step join it, finds six nets over the ratio of 200: four top nets at 200.1 to 201.3, and inside the partition an input of a segment SRAM at 206.8 and a logic net at 200.9. The chip's own antenna check of the assembled layout must therefore include the partitions' gates. Five of the top's clock-tree pins exceed the 0.22 ns clock transition at the slow corner, the worst at 0.270 ns, while every register and macro clock pin is within it.

Release 1.1 (commit ce1b205, ``runs/release_1_1.rst``) handed off ``pair_final_13`` and ``top_final_21``, rebuilt file for file from a clean checkout. The partition was signed off and the top was not. The partition's sign-off of ``pair_final_13`` passes every check (SIGNOFF PASS), with setup slack of 0.159 ns and hold slack of 0.049 ns. The top's sign-off of ``top_final_21``, built on the partition's views of ``pair_final_13``, passes 29 checks. It meets setup by 0.278 ns and hold by 0.022 ns in both modes at every corner, and passes the kit's DRC deck and LVS (with the partition's cell taken from the partition's own passing run), levels, routing, antenna, grid, IR-drop, clock, electrical, crossing, equivalence and gate-level checks. Its mutants stay open, caught 24 of 30 (80%) against a bar of 85%, with six survivors that the sign-off command leaves undecided and the project's proofs find unobservable. The release's layouts, ``pair_final_12`` and ``top_final_18``, are described below where a figure names them. Each figure names the run that made it.

Release 1.0 (commit 046ef9f) hands off ``pair_final_12`` and ``top_final_18``, rebuilt byte for byte from a clean checkout. Its top has six nets into ``u_pair3`` over the kit's antenna ratio of 200, at ratios of 210 to 670, which the sign-off command did not check because the partition's abstract had no gate area. From ``pair_final_13`` on, every partition input that reaches a gate has its own diode beside its pin and the partition's LEF carries every pin's gate and diffusion area, and in ``top_final_21`` the kit's deck finds no net into a partition over the ratio. It still finds seven other nets at 200.3 to 235 (``signoff/pending``), so the chip's own antenna check of the assembled layout must include the partitions' gates.

Hand-off views
--------------

``make views`` writes the hand-off of both levels, and ``make handoff-pair`` and ``make handoff-top`` write one level each. Each step reruns when the content of its inputs changes, which includes the final database of its level and, for the top, the partition's final views. Nothing else writes ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file in ``build/handoff/cse_pair`` and ``build/handoff/cse_top``
     - content
   * - ``cse_pair.gds``, ``cse_top.gds``
     - final layout. The top's contains the partition's cell, which replaces its abstract.
   * - ``cse_pair.lef``, ``cse_top.lef``
     - abstract with the pins, and every layer that the block uses obstructed over its whole outline. Each signal pin of ``cse_pair`` carries the gate and diffusion area that its net reaches inside the partition (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``).
   * - ``cse_pair_slow.lib``, ``cse_pair_typ.lib``, ``cse_pair_fast.lib`` and the same for ``cse_top``
     - timing view at each corner
   * - ``cse_pair.v``, ``cse_top.v``
     - gate-level netlist without supply pins
   * - ``cse_pair.pg.v``, ``cse_top.pg.v``
     - gate-level netlist with ``VDD`` and ``VSS`` on every cell and SRAM
   * - ``cse_pair_slow.spef``, ``cse_pair_typ.spef``, ``cse_pair_fast.spef`` and the same for ``cse_top``
     - extracted parasitics at each corner
   * - ``cse_pair_func.sdc``, ``cse_pair_shift.sdc``, ``cse_top_func.sdc``, ``cse_top_shift.sdc``
     - constraints of each mode

The Liberty views are written from the final database by ``flow/scripts/pair_views.tcl``, one corner a session, because with several corners loaded the fast view takes the slow clock-to-output. OpenSTA's ``write_timing_model`` writes the model. It counts a driving cell into every arc, the clock pins' too, and it sets the SDC's derates aside. The model is therefore written from a copy of the flow's SDC without its driving cells and port delays, with each input held instead at the transition that the SDC's driver (``sg13g2_buf_4``) gives there, which a session with the flow's SDC measures first. At the slow corner that is 0.167 ns at ``clk_core``, 0.170 ns at ``clk_bx`` and 0.195 ns at ``clk_scan`` for a rising edge. The arcs then see the partition's own clock slews, and the chip's clock drivers are not counted twice. The script then finds each setup and hold arc again from every path end of its input, once with the SDC's derates and once without, and writes the derated value into the view. The rule for each group of the view is:

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Liberty group
     - analysis
     - value in the view
   * - ``setup_rising``
     - late (max)
     - the largest of late data delay less early clock latency plus the register's setup time, over every path end of the input
   * - ``hold_rising``
     - early (min)
     - the largest of late clock latency less early data delay plus the register's hold time
   * - ``rising_edge``, ``falling_edge``
     - late and early
     - nominal clock latency, clock-to-output and output path, as written by the model
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - none (clock balance)
     - nominal, as written by the model

Each constraint arc serves only one analysis, so it can carry its own derated extreme. A clock-to-output arc serves both, and the top derates it as a cell delay, by 0.95 for early and 1.05 for late, which gives the same result as derating the partition's own clock tree and output path, so the arc stays nominal. Derating it in the view as well would count the variation twice. The model writes the latest path to each output. Every output leaves one register or one lockup latch through a port buffer, so the earliest path is the same, and the hold analysis at the top is not made optimistic by it. The clock-tree paths are not timing arcs. The top's clock balance reads them midway between the minimum and maximum, as nominal arrivals, so they stay nominal. Because the transitions at the clock pins are now the SDC driver's rather than ideal, the clock-tree paths and clock-to-output arcs are 0.062 to 0.091 ns longer at the slow corner and 0.019 to 0.026 ns longer at the fast corner than in the earlier views.

The arcs that the script finds without derates must equal the model's within 1 ps, or the script stops, so the recomputation is known to follow the model's own. For each corner the model, the transitions and a table of every constraint arc (model, recomputed without derates, with derates) stay in ``build/cse_pair/views/nominal``. The derates alone lengthen the setup arcs by 0.098 to 0.335 ns and the hold arcs by 0.097 to 0.195 ns at the slow corner, and by 0.042 to 0.122 ns and 0.042 to 0.077 ns at the fast corner. The largest are those of ``scan_en``, whose paths run to every scan register. With the transitions as well, the setup arcs are 0.032 to 0.265 ns and the hold arcs 0.093 to 0.255 ns longer than in the earlier views at the slow corner, and 0.021 to 0.102 ns and 0.045 to 0.098 ns longer at the fast corner.

The flow SDC bounds the partition's 16 lockup latches to no borrow (``set_max_time_borrow 0``), so each arc from ``clk_core`` or ``clk_bx`` to ``scan_out`` is the latch's own path from the falling edge. In the slow view of ``pair_final_12`` these arcs are 2.34 to 2.56 ns from ``clk_core`` and 2.64 ns from ``clk_bx`` (``scan_out[1]``) at the smallest load. Without the bound, the timer starts the unconstrained path through the latch with the latch's whole borrow window, and the first views of ``pair_final_09`` carried 14.38 ns from ``clk_bx`` to ``scan_out[1]``. The partition's views and SPEF files are copies of those in ``build/cse_pair/views``, from which the top is built. The top's views are written with the partition's view of the same corner loaded for each instance. The slow and typical views use the kit's corners, and the fast view combines the standard cells at -40 C with the SRAMs' fast view at -55 C.

Each SPEF file is the flow's extraction of the final database with the kit's nominal rules. The slow file carries a capacitance unit of 1.12 pF and the fast file one of 0.88 pF, which scales ground and coupling capacitance alike, as the sign-off's extraction does. For ``pair_final_12`` and ``top_final_18`` the hand-off files equal the sign-off's at every corner, apart from the date line. The top's SPEF holds no partition wiring, so flat timing reads the partition's SPEF into each of ``u_pair0`` to ``u_pair3``. Fill cells have no signal pin and no device, so both netlists leave them out, as the sign-off's own netlists do.

The SDC files are the effective constraints, written by ``write_sdc`` once the final database and the SPEF of all three corners are read. The sources in ``constraints`` count every port budget from the mean clock arrival at the block's registers, through a helper script of the sign-off machine. In the hand-off that arrival is fixed as ``-reference_pin`` of one register, the one nearest the mean at all three corners together. In the hand-off of ``pair_final_12`` the reference pins are ``u_row_merge.lane[1].segment_word[4]`` for ``clk_core``, ``u_pair_capture.source_word[53]`` for ``clk_bx`` and ``u_bend_correlator.group_shift[99]`` for ``clk_scan``, and each arrives within 0.002 ns of the sign-off's mean at every corner. In the hand-off of ``top_final_18`` they are ``u_formatter.line[37]`` for ``clk_core``, the lockup latch ``scan_lockup_5/GATE_N`` for ``clk_bx``, ``u_ring.req_write`` for ``clk_ring`` and ``u_formatter.line[12]`` for ``clk_scan``. These arrive within 0.002 ns of the sign-off's mean, apart from the latch, which arrives 0.003, 0.005 and 0.002 ns before the mean of ``clk_bx`` at the slow, typical and fast corners. Each arrival is taken midway between early and late, as in Clocks. The sign-off picks its register at each corner alone and writes its own effective SDC of each mode and corner under its output folder, as ``timing/func/slow_1p08V_125C/effective.sdc``. ``write_sdc`` keeps no comments, so the reason for every exception is in the source files and in *Timing constraints of cse_pair and cse_top*.

Accuracy of the partition's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make measure-views`` times the partition's slow, typical and fast views, each alone in a wrapper with the partition's ports, against flat timing of the partition's netlist with the sign-off's parasitics. Both sides read the ``func`` constraints, with every port budget turned into a delay from the clock port by the reference register's arrival in flat timing. For each port with a budget, the worst setup and the worst hold slack through it are compared. The check fails where the two differ by more than 50 ps, the hold uncertainty, since a larger error can hide a whole hold allowance at the top. ``make measure-views-bad`` times the fast view at the slow corner, and the slow model before its arcs are derated, and both must fail.

The views of ``pair_final_12`` give the differences below, against flat timing with the sign-off's parasitics of ``pair_final_12``. A positive difference is a view more optimistic than flat timing. The earlier views were written without the derates and with ideal clock edges, and the typical view was not checked then.

======  =====  ============================  ============================
corner  check  earlier views (ns)            views with derates (ns)
======  =====  ============================  ============================
slow    setup  +0.148 (``cfg_wdata[7]``)     -0.016 (``stub_word[51]``)
slow    hold   +0.204 (``fe_word[70]``)      +0.018 (``stub_word[51]``)
typ     setup  +0.094 (``cfg_wdata[7]``)     -0.013 (``stub_word[51]``)
typ     hold   +0.118 (``fe_word[70]``)      -0.013 (``fe_word[10]``)
fast    setup  +0.064 (``cfg_wdata[7]``)     -0.011 (``stub_word[51]``)
fast    hold   +0.069 (``fe_word[70]``)      -0.012 (``fe_word[4]``)
======  =====  ============================  ============================

In the earlier views two errors added up at the inputs. The missing derates made the setup and hold checks at the inputs 0.10 to 0.18 ns too optimistic at the slow corner (0.04 to 0.07 ns at the fast corner). The ideal clock edge put the internal clock 0.05 to 0.07 ns early at the slow corner, which made the inputs' hold and the outputs' setup optimistic and the other two checks pessimistic by as much. The views with derates are within 0.018 ns at every port. What remains is an internal clock that arrives 0.011 to 0.018 ns later in the view than in flat timing. The model starts the net from the clock pin to the clock mux as a ramp, which adds 0.01 ns of wire delay and 0.02 ns of slew at the mux, while flat timing carries the driver's waveform through the net. Through the view, the inputs' setup and the outputs' hold therefore read up to 0.018 ns better than flat timing, and the other two checks as much worse.

The top of ``top_final_18`` and ``top_final_19`` was built and signed off on the earlier views, whose boundary figures are not its timing. ``top_final_21`` is built and signed off on these views, and flat timing of it meets setup by 0.159 ns and hold by 0.017 ns at its worst corners.

Each arc is found from the edge that the SDC's driver gives at the input, 0.03 ns at ``scan_in[7]`` and 0.21 ns at ``cfg_addr[0]`` at the slow corner. A slower edge at the top slows the partition's first cells beyond what the view gives, so the view is optimistic for setup and pessimistic for hold at that input. In ``top_final_28`` the delay cell that kept the hold of ``u_pair3``'s ``scan_in[7]`` stood at the partition's north-west corner, 406 um from the pin, and gave the pin a 0.70 ns edge. Flat setup through the pin was -0.028 ns, where the top read +0.368 ns through the view. No row lies beside the north-edge inputs, so the top's global route drives each of them whose driver lies over 50 um away from a strong buffer (``sg13g2_buf_8``) beside that driver. In ``top_final_29`` the edge at ``scan_in[7]`` is 0.10 ns and flat setup through it +0.547 ns. The east inputs of the configuration bus still see edges up to 1.16 ns (slow corner, ``top_final_28``), where setup has a whole extra core period. Flat timing reads the real edges and decides.

Outlines and placement
----------------------

============  ======================  ==========================================================  ==============
block         outline (um)            placement                                                   run
============  ======================  ==========================================================  ==============
``cse_top``   1474.08 x 5322.24       R0 on the chip, west edge towards the e-link receivers      ``top_final_18``
``cse_pair``  822.72 x 1307.88        R0, lower-left corners at x 15.84 um and y 15.12, 1343.16,  ``pair_final_12``,
                                      2671.20 and 3999.24 um (``u_pair0`` to ``u_pair3``)         ``top_final_18``
============  ======================  ==========================================================  ==============

The partitions are 20.16 um apart, and the channels between them hold no cells or rows. A band of rows 12 um wide, between the west edge of the core and the column, holds the port buffers and antenna diodes of the west inputs.

Pins of cse_top
~~~~~~~~~~~~~~~

The clock, front-end, fast-command and ``scan_in`` pins are 0.3 x 0.6 um, and the others 0.72 um long and 0.2 um wide. Positions are pin centres from the die's lower-left corner in ``top_final_18``.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 50

   * - pins
     - edge
     - layer
     - position
   * - ``fe0_word[111:0]`` to ``fe3_word[111:0]``
     - west
     - Metal3
     - each in line with its partition's ``fe_word`` pins, y 280.14 to 1057.98 um for ``fe0_word``, 1608.18 to 2386.02 for ``fe1_word``, 2936.22 to 3714.06 for ``fe2_word`` and 4264.26 to 5042.10 for ``fe3_word``
   * - ``fe_fcmd[7:0]``
     - west
     - Metal3
     - y 2652.30 to 2669.94 um, at the mouth of the channel between ``u_pair1`` and ``u_pair2``
   * - ``clk_core``, ``clk_bx``, ``clk_ring``, ``clk_scan``
     - east
     - Metal3
     - y 2656.08, 2658.60, 2661.12 and 2663.64 um
   * - ``rst_core_n``, ``rst_bx_n``, ``rst_ring_n``
     - east
     - Metal3
     - y 2396.52, 2395.68 and 2651.88 um
   * - ``ser_data[15:0]``, ``ser_strobe``
     - east
     - Metal3
     - y 2652.72 to 2669.52 um
   * - ``scan_in[15:0]``
     - north
     - Metal2
     - x 50.88 to 803.52 um, each over the same bit of ``u_pair3``'s ``scan_in``
   * - ``ring_in[8:0]``, ``ring_out[8:0]``, ``scan_en``, ``scan_mode``, ``scan_out[15:0]``
     - north
     - Metal2
     - x 849.60 to 883.20 um, over the strip

Pins of cse_pair
~~~~~~~~~~~~~~~~

Positions are pin centres from the partition's lower-left corner in the LEF of ``pair_final_12``. The clock, ``fe_word`` and scan pins are 0.3 x 0.6 um, and the others 0.72 um long and 0.2 um wide.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 42

   * - pins
     - edge
     - layer
     - position
   * - ``fe_word[111:0]``
     - west
     - Metal3
     - y 265.0 to 1042.9 um, over the middle 60% of the edge in bit order
   * - ``clk_core``, ``clk_bx``, ``clk_scan``
     - east
     - Metal3
     - y 650.2, 652.7 and 655.2 um
   * - ``stub_word[95:0]``, ``stub_strobe``, ``cfg_*``, ``bx_resync``, ``rst_core_n``, ``rst_bx_n``, ``scan_en``, ``scan_mode``
     - east
     - Metal3
     - y 554.4 to 672.8 um
   * - ``cfg_wdata[15:10]``
     - east
     - Metal3
     - y 1.7 to 5.9 um. These bits are not read.
   * - ``scan_in[15:0]``
     - north
     - Metal2
     - x 35.0 to 787.7 um, ``scan_in[0]`` at the west
   * - ``scan_out[15:0]``
     - south
     - Metal2
     - directly below the ``scan_in`` pin of the same bit

Every input whose net reaches a gate inside the partition has a diode of its own (``sg13g2_antennanp``) on the free site nearest its pin, so the gates behind a partition input have a diode beside the pin, however the top routes the net to it. The partition's rows end 10.08 um inside its west and east edges and 11.34 um inside its north edge, and where the east pins stand 0.84 um apart up to four diodes share a row, so each diode lies within 14.1 um of its pin (``pair_final_13``). The six unread ``cfg_wdata`` bits have none. The LEF gives every signal pin the gate and diffusion area of its net inside the partition, so the top's antenna check counts the gates and diodes behind the partition's pins.

Blockages and halos
-------------------

The partition's LEF obstructs Metal1 to TopMetal1 over the whole outline apart from the pins, so the top routes no wire over a partition, and Metal1 to Metal5 are its only signal layers. Inside the partition every SRAM has a halo of 10 um in which rows are cut. At the top, rows lie only in the west band (x 3.84 to 15.84 um) and in the strip east of the column (from x 838.56 um), over the whole height of the core, so no partition or channel holds a row. Each frame buffer has a placement blockage reaching 10 um beyond its outline, and the rows beside the buffers end at x 1268.16 um, short of that blockage at x 1268.72 um, so that their Metal1 rails stay off the buffers. The core keeps a margin of 3.84 um to the west and east die edges and 15.12 um to the south and north edges (``top_final_18``). The top routes its signals on Metal1 to Metal5 and its grid on TopMetal1 and TopMetal2, so the chip must route nothing over its outline. ``make handoff-top`` writes the top's LEF, which carries that obstruction.

Power
-----

Both levels have one supply, ``VDD`` and ``VSS``, and every SRAM's ``VDDARRAY`` is tied to ``VDD``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - level
     - supply pins
     - grid that must join them
   * - ``cse_pair``
     - 27 ``VDD`` and 27 ``VSS`` TopMetal1 straps, vertical, 2.2 um wide, 29.64 um apart on each net, alternating, from y 10.7 to 1297.2 um (``pair_final_12``)
     - The top's TopMetal2 straps cross every partition and are joined to each TopMetal1 pin they cross.
   * - ``cse_top``
     - 70 ``VDD`` and 70 ``VSS`` TopMetal2 straps, horizontal, 4.0 um wide, 75.6 um apart on each net, alternating, from x 3.84 to 1470.24 um (``top_final_18``)
     - The chip's grid must join every strap at its west or east end on TopMetal2, which is the kit's highest metal.

Inside the partition the grid is made of Metal1 followpins, Metal5 horizontal straps (1.6 um wide, a ``VDD`` and ``VSS`` pair every 75.6 um) and the TopMetal1 straps, and the rotated SRAMs' Metal4 supply pins are reached from TopMetal1 by stacked vias. At the top, Metal1 followpins and TopMetal1 vertical straps (2.2 um wide, a pair every 29.64 um) run in the strip and the west band, and Metal5 carries no strap, so that it stays free for signals over the frame buffers.

The static IR-drop limit of 3% per rail is shared out between the two levels, because their drops add.

============  ======  =========  ==========================  =================
level         share   at 1.20 V  measured at typical         run
============  ======  =========  ==========================  =================
``cse_pair``  1.5%    18.0 mV    0.812 mV (0.068%), VDD      ``pair_final_12``
``cse_top``   1.5%    18.0 mV    0.820 mV (0.068%), VSS      ``top_final_18``
============  ======  =========  ==========================  =================

Each figure is the worse rail of the level. The other rail drops 0.773 mV (``VSS``) in the partition and 0.723 mV (``VDD``) at the top. Each level's drop is measured by its sign-off from its own supply pins, so neither figure includes the drop in the chip's grid up to the top's strap ends.

Clocks
------

``clk_core`` and ``clk_bx`` must arrive at their ports with coincident rising edges, with ``clk_bx`` divided by 3 from ``clk_core``. The trees are built to keep ``clk_bx`` within 0.3 ns of ``clk_core`` at the crossing flops, against a limit of 0.4 ns, so the chip must keep the difference between the two ports within 0.1 ns, either way. Both levels are timed for that range: the ``func`` SDC of each gives every check between the two clocks the 0.1 ns as inter-clock uncertainty on top of the clock's own (hold 0.15 ns both ways, setup 0.35 ns into ``clk_core`` and 0.85 ns into ``clk_bx``), and ``make measure`` checks flat timing of both levels with it at every corner. The chip's SDC should keep these four lines of the hand-off SDC, or time the two ports' real difference. The partition's crossing flops differ by at most 0.130 ns at the slow corner (``pair_final_13``). At the top the balance stage sets ``clk_bx`` against the ``clk_core`` registers that exchange data with it, and in ``top_final_21`` the worst pair differs by 0.101 ns at the slow corner, 0.111 ns at the typical one and 0.109 ns at the fast one (0.360, 0.279 and 0.224 ns taken with derates). Flat, across the partitions and the top, the worst pair differs by 0.220 ns at the slow corner. ``clk_ring`` is asynchronous to both, and ``clk_scan`` is used in test only.

The partition's Liberty views carry the latency from each clock pin to the registers as minimum and maximum clock-tree paths. The figures below are the rising edges of the views of ``pair_final_12``, and the falling edges are up to 0.116 ns later. They start from the transition that the SDC's driver gives at the clock pin, and the earlier views, from an ideal edge, were 0.062 to 0.091 ns shorter at the slow corner.

===========  =======================  =======================  =======================
view         ``clk_core`` (ns)        ``clk_bx`` (ns)          ``clk_scan`` (ns)
===========  =======================  =======================  =======================
slow         1.523 to 1.949           1.749 to 1.838           1.744 to 2.170
typical      0.973 to 1.264           1.107 to 1.156           1.114 to 1.405
fast         0.661 to 0.892           0.753 to 0.787           0.762 to 0.993
===========  =======================  =======================  =======================

The ``clk_core`` range includes the SRAM clock pins, which are tapped ahead of the registers. The pin capacitance, from the fast view to the slow one, is 0.073 to 0.091 pF for ``clk_core``, 0.078 to 0.098 pF for ``clk_bx`` and 0.095 to 0.114 pF for ``clk_scan``. With the sign-off extraction, the sign-off of ``pair_final_12`` gives a clock latency of 2.154 ns and a skew of 0.280 ns, and its port registers' mean arrival, from which the partition's budgets count, is 1.914, 1.215 and 0.820 ns for ``clk_core`` and 1.898, 1.189 and 0.800 ns for ``clk_bx`` at the slow, typical and fast corners.

The top's own measurement of ``top_final_21`` (``make measure``, with the sign-off extraction) gives the slow-corner figures below, all within their limits of 3.0 ns and 0.6 ns per level. Insertion delay is the latest late arrival, and skew is taken between arrivals midway between early and late, so the derates cancel. The trunk reaches the partitions' ``clk_core`` pins at 0.804 to 0.846 ns (0.888 ns late), ``clk_scan`` within 0.05 ns likewise, and ``clk_bx`` at 0.749 to 0.819 ns. The release clone of ce1b205 wrote the hand-off views of this layout (``make views``).

============  =========  =====================  ==========
clock         mode       insertion delay (ns)   skew (ns)
============  =========  =====================  ==========
``clk_core``  ``func``   2.866                  0.417
``clk_bx``    ``func``   2.698                  0.013
``clk_ring``  ``func``   2.872                  0.278
``clk_scan``  ``shift``  2.928                  0.491
============  =========  =====================  ==========

Flat timing of ``pair_final_13`` and ``top_final_21`` with both levels' sign-off parasitics gives a ``clk_core`` skew of 0.570 ns and insertion delay of 3.025 ns at the slow corner. Flat ``clk_scan`` skew in ``shift`` is 0.802 ns, over the flat limit of 0.8 ns, between the top's SRAM clock pins and the partitions' ``clk_scan`` sinks, which come about 0.3 ns after their ``clk_core`` sinks. After the release, ``pair_final_15`` and ``top_final_24`` (b1d41c6, a working checkout) give flat ``clk_scan`` skew of 0.631 ns and flat ``clk_core`` skew of 0.572 ns: the partition's ``clk_scan`` port keeps only the first of its three tree buffers, and the partition's ``clk_scan`` sinks now come about 0.14 ns after its ``clk_core`` sinks (insertion 2.358 against 2.220 ns). Those two layouts are not yet a release, and their hand-off views have not been written.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. Every input is driven by ``sg13g2_buf_4`` and every output loaded with 20 fF in the SDC of both levels.

================  ==========  =============  ==================================
``cse_top`` port  mode        clock          budget outside the block
================  ==========  =============  ==================================
``fe*``           ``func``    ``clk_bx``     input 11.0 ns max, 0 min
``ser_*``         ``func``    ``clk_core``   output 3.3 ns max, 0 min
``ring_*``        ``func``    ``clk_ring``   50 ns each way
``scan_in``       ``func``    ``clk_core``   input 4.158 ns max, chains idle
every port        ``shift``   ``clk_scan``   20 ns each way
================  ==========  =============  ==================================

The partition's budgets follow from the top's timing, and their derivations are given in *Timing constraints of cse_pair and cse_top*, section Sign-off configuration.

==============================================================  ==========  ==============  ================================
``cse_pair`` port                                               mode        clock           budget outside the partition
==============================================================  ==========  ==============  ================================
``fe_word``                                                     ``func``    ``clk_bx``      input 12.0 ns max, 0 min
``bx_resync``                                                   ``func``    ``clk_bx``      input 12.474 ns max, 0 min
``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``       ``func``    ``clk_core``    input 4.158 ns max, 0 min
``stub_word``, ``stub_strobe``, ``cfg_ack``, ``cfg_rdata``      ``func``    ``clk_core``    output 4.574 ns max, 0 min
``scan_in``                                                     ``func``    ``clk_core``    input 5.5 ns max, 0 min
``scan_in``                                                     ``shift``   ``clk_scan``    input 25.0 ns max, 0 min
``scan_out``                                                    ``shift``   ``clk_scan``    output 15.0 ns max, 0 min
``fe_word``                                                     ``shift``   ``clk_scan``    input 21.0 ns max, 0 min
every other port                                                ``shift``   ``clk_scan``    20.0 ns each way
==============================================================  ==========  ==============  ================================

Modes and case analysis
-----------------------

=========  ===============  =============  ==============================================  ==========================
mode       ``scan_mode``    ``scan_en``    clocks                                          use
=========  ===============  =============  ==============================================  ==========================
``func``   0                0              ``clk_core``, ``clk_bx``, ``clk_ring``          operation and scan capture
``shift``  1                1              ``clk_scan``                                    scan shift
=========  ===============  =============  ==============================================  ==========================

The chip's SDC must set the same case analysis on ``scan_mode`` and ``scan_en`` for each mode. In ``shift`` the clock muxes inside the block replace every functional clock by ``clk_scan``, so the functional clock ports are not timed.

Reset
-----

The three resets are asynchronous and active low, and each level synchronizes each of them in its own domain, so the assertion acts at once and the release two edges of the domain's clock later. The domain's registers first act out of reset at the third edge of its clock after the reset port rises: the first crossing after ``rst_bx_n`` is sampled there, and a ``cfg_*`` request of ``cse_pair`` or a ring symbol is first taken there.

At power-up all three resets are held low while every clock runs, for at least the minimum lengths given in *Interface of cse_pair and cse_top*, section Resets. They can then be released in any order. The first crossing sampled after the release of ``rst_bx_n`` is crossing 0. If the release reaches the partitions' synchronizers in different ``clk_bx`` cycles, their tags differ from the top's copy and ``ALIGN_ERR`` counts, and a resync fast command sets every tag counter to the same crossing again. Each reset may also be pulsed alone in operation, with the results at the ports given in the same section. The reset ports are held high for the whole of a scan test.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at up to 25 MHz. Chain *k* enters ``u_pair3`` at its ``scan_in[k]``, runs through ``u_pair3``, ``u_pair2``, ``u_pair1`` and ``u_pair0`` from north to south, and returns north through the top's own segment to ``scan_out[k]``. Inside a partition, chain *k* takes the *k*-th column of flops from the west, ordered from north to south, and ends on a lockup latch (``sg13g2_dllrq_1``) before ``scan_out[k]``. The latches are bounded to no borrow in the partition's views, so the arc to ``scan_out[k]`` from the functional clock of the chain is the latch's own path (see Hand-off views). At the top, each segment runs from ``u_pair0``'s ``scan_out[k]`` northwards through the strip, with a lockup latch at every change of clock tree.

===================  =========================================================  ================================  ===============
segment              flops                                                      lockup latches                    run
===================  =========================================================  ================================  ===============
each partition       2,478 in all, 124 in chain 1 (``clk_bx``) and 156 to 158   one before each ``scan_out``      ``pair_final_12``
                     in every other chain (``clk_core``)
top's own            3,373 in all, 210 to 213 a chain                           up to three a chain, 13 in all    ``top_final_18``
whole chain          13,285 in all, 707 (chain 1) to 843 (chain 15)             4 to 7 a chain                    ``top_final_18``
===================  =========================================================  ================================  ===============

A load of the longest chain takes 843 cycles, 33.7 us at 25 MHz. No chain ends on a synchronizer's first stage, and in ``top_final_18`` every top chain ends on a ``clk_core`` flop.

Patterns are shifted with ``scan_mode`` and ``scan_en`` at 1 and captured in ``func``, one clock domain at a time:

#. Shift the pattern in, with a 1 in both stages of every reset synchronizer.
#. Stop ``clk_scan`` and hold every functional clock port low.
#. Drop ``scan_en``, then ``scan_mode``, with all clocks low.
#. Pulse one of ``clk_core``, ``clk_bx`` and ``clk_ring`` once, with the others held low.
#. Raise ``scan_mode``, then ``scan_en``, with all clocks low, and shift the response out while the next pattern goes in.

Each step waits at least one ``clk_scan`` period before the next clock edge. The chip's test control must therefore be able to stop ``clk_core``, ``clk_bx`` and ``clk_ring`` low and pulse each of them once on its own, so the divider that makes ``clk_bx`` must allow a single ``clk_bx`` pulse without a ``clk_core`` pulse in test.
