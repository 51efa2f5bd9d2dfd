Partition schedule
==================

``cse_pair`` is a fixed pipeline. Every crossing takes the same path through it, so the stubs of a crossing leave at a fixed latency and the top merges the four partitions by alignment. This document gives the cycle of every register stage and every SRAM access. Edge 0 is the ``clk_bx`` edge that samples ``fe_word``, which is also a ``clk_core`` edge, and cycle *c* is the core cycle that begins at edge *c*. A register said to load at edge *c* holds its new value in cycle *c*.

Latency
-------

=============================  ==============  =====================================================================
unit                           loads at        registers
=============================  ==============  =====================================================================
``pair_capture``, bx side      edge 0          ``source_word``, ``source_tag``, ``source_valid``, ``source_toggle``
``pair_capture``, core side    edge 1          ``capture_word``, ``capture_tag``, ``crossing_valid``
``row_merge``                  edges 2 to 8    segment SRAM write (2) and read (3), ``segment_word`` (4), four merge steps (5 to 8)
``bend_correlator``            edges 9 to 11   column and row sums (9), window and projection (10), candidates (11)
``stub_builder``               edges 12 to 14  pairwise order (12), rank (13), ``stub_word`` and ``stub_strobe`` (14)
=============================  ==============  =====================================================================

The capture takes edges 0 to 2 because its register feeds the segment SRAM write, which completes at edge 2. The stubs are therefore on ``stub_word`` in cycle 14, as the interface requires, and the top registers them at edge 15. ``stub_word`` and ``stub_strobe`` come straight from flip-flops.

Transfer from clk_bx
--------------------

``source_toggle`` inverts at every ``clk_bx`` edge out of reset, together with the load of ``source_word``. The core samples it into ``toggle_seen`` at every core edge, and ``load`` (``source_toggle`` differs from ``toggle_seen``) is high only in cycle 0 of each crossing, so ``capture_word`` loads at edge 1 and at no other edge. The source changes at edge 0 and is captured at edge 1, which is one core period of setup. The capture clock is gated by ``load``, and the data bits carry a multicycle hold of three core periods, which the assertions in ``pair_capture`` check.

Neither side of the boundary has an asynchronous reset. ``rst_bx_n`` acts at the next ``clk_bx`` edge, where it clears ``source_valid`` and ``source_toggle``. A crossing loaded with ``source_valid`` low is captured and discarded, so no torn or phantom crossing can enter the core. ``toggle_seen`` has no reset, so it keeps tracking through a core reset and the first capture after the release is still at edge 1 of a crossing. The synchronized core reset clears ``crossing_valid`` synchronously, and a crossing captured at edge 3 or later after ``rst_core_n`` rises is processed.

Segment store lanes
-------------------

A lane takes every second crossing, chosen by the parity register in ``row_merge``, so each lane sees a new crossing at most every six cycles. The lane writes the crossing's four runs into its 256x64 SRAM, reads the word back into ``segment_word``, and then merges one run a cycle. The address is the lane's crossing count, which advances after each read. The lane schedule for crossing *n*, with the next crossing of the same lane (*n* + 2) beside it, is:

=====  ==================================  ================================  ========================================
cycle  SRAM pins                           ``segment_word``                  merge
=====  ==================================  ================================  ========================================
1      write, runs of *n*
2      read, same address
3      idle (read data valid)
4      idle                                runs of *n*                       run 0 of *n*
5      idle                                runs of *n*                       run 1 of *n*
6      idle                                runs of *n*                       run 2 of *n*
7      write, runs of *n* + 2              runs of *n*                       run 3 of *n*
8      read, runs of *n* + 2               runs of *n*                       boxes of *n* read by the correlator
9      idle (read data valid)              runs of *n*                       labels of *n* released at edge 9
10     idle                                runs of *n* + 2                   run 0 of *n* + 2
=====  ==================================  ================================  ========================================

The SRAM read data goes straight into ``segment_word`` at every edge. Because the macro holds its output until the next read, ``segment_word`` keeps the word read at edge 3 from edge 4 to edge 9, which covers the four merge steps. The next read of the lane is at edge 9, after the last step. Every read therefore returns the word that the following four merge steps use, and a lane has two accesses in six cycles, never in the same cycle. The other lane runs the same schedule three cycles later.

Label merge
~~~~~~~~~~~

A merge step takes one run and does, in one cycle, the overlap compare against the taken runs of the same crossing, the lowest-label select, and the write of the label table. Two runs touch when their rows differ by at most 1 and ``first + length + 1`` of each is not below ``first`` of the other. The limit of the last column at 127 cannot change that result, so the compare uses the sum before the limit, and the limit is applied only to the bounding box.

Which earlier runs of the word the step's run touches depends on ``segment_word`` alone, which holds from edge 4 to edge 9, so these hits (``pair_hit``) are computed from ``segment_word`` in the cycle before the step and registered. Run 0 has no earlier run, so its step needs no hits, and the register for runs 1 to 3 is loaded at edges 5 to 7. The step itself then masks the hits with the runs that were taken and with its own run's valid bit, which is the part of the compare that depends on earlier steps. This keeps the row and column comparators off the one-cycle path (``pair_final_10`` missed setup by 0.371 ns with them on it).

Each taken run holds its cluster's label as a one-hot vector. The step forms the set of labels of the touched runs, keeps the lowest of them, writes the merged bounding box into that entry, frees the others and relabels the runs that held them. A run that touches nothing takes the next free label after the one opened last, in turn round the lane's table, unless the crossing already has ``LABEL_LIMIT`` open clusters (``NUM_LABELS`` / 2 when the register holds more), as the lane took the register at edge 3 for the whole crossing, in which case the run is not taken and ``SPLIT_COUNT`` counts it. Entries, labels and valid bits are flip-flops written at the end of the step, so the next step reads the written values directly, and this register path is the table bypass. The entries' clock gates open on every merge step, and the entry to write is chosen on the data side, because the write choice is known only at the end of the step.

Live labels
~~~~~~~~~~~

A crossing allocates labels at edges 5 to 8 and releases them at edge 9, after the correlator has registered its boxes. The next crossing of the same lane allocates first at edge 11. At most one crossing holds labels in a lane at any time, and a crossing opens at most one cluster per run, so at full occupancy (four runs and four strip clusters every crossing) a lane holds at most 4 live labels and the partition at most 8. With ``NUM_LABELS`` from 24 to 48 a lane has 12 to 24 entries, so the table never runs out, and splits come only from ``LABEL_LIMIT``.

Strip store
-----------

``strip_store`` is a queue in the 256x48 SRAM with its own write and read pointers. It writes the crossing's strip clusters in cycle 2 from ``capture_word`` and reads them in cycle 7, so that ``strip_word`` holds them from edge 9 and the candidate stage uses them in cycle 10.

=====  ================================  ======================================
cycle  SRAM pins                         use
=====  ================================  ======================================
2      write, strip clusters of *n*      ``capture_word`` still holds *n*
5      write, *n* + 1
7      read, *n*                         ``strip_word`` loads at edge 9
8      write, *n* + 2
10     read, *n* + 1                     *n* still in ``strip_word`` in cycle 10
=====  ================================  ======================================

Crossings arrive a multiple of three cycles apart, so writes are always in cycles equal to 2 modulo 3 and reads in cycles equal to 1 modulo 3, and a write never meets a read. The read of *n* + 1 at edge 11 changes ``strip_word`` only at edge 12, after crossing *n* has used it. At most two crossings are held, in consecutive addresses.

Correlator and stub builder
---------------------------

================  =====  ===============================================================
stage             edge   work
================  =====  ===============================================================
sums              9      boxes of the lane that finished, ``cs`` and ``rs`` of four clusters
window            10     ``WINDOW[cs[7:4]]`` and ``MODPOS`` as registered at edge 9, projected strip ``p``
candidates        11     ``d = c - p`` and the window compare for 16 pairs
pairwise order    12     order of each pair of candidates, ``DROP_COUNT`` increment
rank              13     number of candidates ahead of each one, slot of the first four
output            14     ``stub_word`` slots 0 to 3, ``stub_strobe``
================  =====  ===============================================================

The order key of a candidate is its magnitude, column, row and sign, with invalid candidates last. Candidates with equal keys are ordered by their index, which makes the ranks a permutation, and such candidates are identical stubs. A write to a window, ``MODPOS`` or ``LABEL_LIMIT`` takes effect at edge *t* + 1 for a request sampled at edge *t*. A crossing takes ``LABEL_LIMIT`` once, at edge 3, and every window with ``MODPOS`` once, at edge 9, so it sees either the old or the new value of each register, and every crossing sampled after the acknowledge sees the new value.

Registers named by the constraints
----------------------------------

==================================================  ================================================
register                                            role
==================================================  ================================================
``u_pair_capture.source_word``                      bx-side source of the 3:1 transfer (data)
``u_pair_capture.source_tag``                       bx-side source (crossing tag)
``u_pair_capture.source_valid``                     bx-side source (crossing sampled out of reset)
``u_pair_capture.capture_word``                     core capture, clock gated by ``load``
``u_pair_capture.capture_tag``                      core capture, clock gated by ``load``
``u_pair_capture.crossing_valid``                   core capture of ``source_valid``
``u_pair_capture.source_toggle``                    phase toggle on ``clk_bx``
``u_pair_capture.toggle_seen``                      toggle sample on ``clk_core``, no reset
``u_row_merge.lane[0].segment_word``                read data of the lane 0 segment SRAM
``u_row_merge.lane[1].segment_word``                read data of the lane 1 segment SRAM
``u_strip_store.strip_word``                        read data of the strip SRAM
==================================================  ================================================
