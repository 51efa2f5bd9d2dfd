Interface of cse_pair and cse_top
=================================

Vaal-CSE has two levels. The partition ``cse_pair`` turns one front-end pair's crossings into at most four stubs a crossing, and is placed four times as ``u_pair0`` (south) to ``u_pair3`` (north). The top ``cse_top`` merges the partitions' stubs into 8-crossing frames, sends them on a 16-bit port, and holds the register ring. This document gives what is seen at the ports of both levels and in their registers. A cycle is a ``clk_core`` cycle unless a clock is named.

Clocks and crossings
--------------------

``clk_bx`` is ``clk_core`` divided by 3 with coincident rising edges. Only its rising edges are used, so its duty cycle is free. A crossing is one ``clk_bx`` cycle, so crossings arrive every three core cycles without a pause. Every ``clk_bx`` rising edge samples one crossing at every front-end port, and no crossing is ever refused while its domain is out of reset.

Crossing number
   The crossing sampled at the same ``clk_bx`` edge as a resync command on ``fe_fcmd`` is crossing 0. Each later crossing is numbered one more. The first crossing sampled after the release of the ``clk_bx`` reset is also crossing 0.

Crossing offset
   The crossing number modulo 8. Frame *f* after a resync holds crossings 8 *f* to 8 *f* + 7.

Data formats
------------

Pixel run (16 bits)
~~~~~~~~~~~~~~~~~~~

A run is a horizontal run of hit macro-pixels in one row of the 32 x 128 macro-pixel array.

========  ===========  ============================================
bits      field        meaning
========  ===========  ============================================
15        valid        1 for a run
14:10     row          row, 0 to 31
9:3       first        first column, 0 to 127
2:0       length       number of columns minus 1 (1 to 8 columns)
========  ===========  ============================================

The run's last column is ``first + length``, limited to 127. A run with ``valid`` at 0 is ignored whatever its other bits hold. The runs of a crossing may come in any order and may repeat.

Strip cluster (12 bits)
~~~~~~~~~~~~~~~~~~~~~~~

========  ===========  ============================================
bits      field        meaning
========  ===========  ============================================
11        valid        1 for a cluster
10:3      centre       centre strip, 0 to 255
2:0       width        width in strips minus 1
========  ===========  ============================================

The width is carried only for the record. The strip store keeps each crossing's 48-bit strip word as it was received, so the width is written to the strip SRAM and read back with the centre, but no stub, counter or other output depends on it.

Front-end word (112 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~

``fe_word[16k+15:16k]`` is pixel run *k* (k = 0 to 3), and ``fe_word[64+12k+11:64+12k]`` is strip cluster *k* (k = 0 to 3).

Partition stub (24 bits)
~~~~~~~~~~~~~~~~~~~~~~~~

========  ===========  =====================================================
bits      field        meaning
========  ===========  =====================================================
23        valid        1 for a stub; an empty slot is all zeros
22:19     tag          crossing number modulo 16, as the partition counts it
18:11     column       column sum of the cluster (``col_min + col_max``)
10:5      row          row sum of the cluster (``row_min + row_max``)
4         sign         1 for a negative bend
3:0       magnitude    bend magnitude in strips, 0 to 15
========  ===========  =====================================================

Bits 18:0 are the stub's address (bits 18:5) and bend (bits 4:0). The top replaces the tag by the crossing offset and the partition number, so the 19 bits pass into the frame without loss.

Frame stub (24 bits)
~~~~~~~~~~~~~~~~~~~~

========  ===========  ============================================
bits      field        meaning
========  ===========  ============================================
23:21     offset       crossing offset in the frame
20:19     partition    0 to 3 (``u_pair0`` to ``u_pair3``)
18:0      stub         bits 18:0 of the partition stub
========  ===========  ============================================

Stub order
~~~~~~~~~~

Every comparison of stubs in the design uses one total order. Stub *a* comes before stub *b* when, compared in this sequence, the first field that differs is smaller in *a*: bend magnitude, crossing offset, partition, address (bits 18:5 as one unsigned number), bend sign. Inside a partition the crossing and the partition are equal. Two stubs equal in every field are identical, and either may be taken first.

Partition function
------------------

The partition's result for a crossing depends only on that crossing's front-end word and on the configuration registers, so crossings never affect one another.

Clusters
~~~~~~~~

Two valid runs touch when their rows differ by at most 1 and their column ranges overlap or are adjacent (``first_a <= last_b + 1`` and ``first_b <= last_a + 1``). The clusterer takes the four runs in the order k = 0, 1, 2, 3. A run that touches an earlier run that was taken joins that cluster, and all clusters that it touches become one. A run that touches no earlier taken run opens a new cluster. It needs a free label: if the number of open clusters of the crossing already equals the usable label count (register ``LABEL_LIMIT``), the run is not taken, later runs do not see it, and ``SPLIT_COUNT`` counts it. When clusters become one, the label freed is available to the next run of the same crossing.

A cluster is closed as its bounding box: ``row_min``, ``row_max``, ``col_min`` and ``col_max`` over its runs.

Correlation
~~~~~~~~~~~

Each cluster has a column sum ``cs = col_min + col_max`` (0 to 254) and a row sum ``rs = row_min + row_max`` (0 to 62). One macro-pixel column spans two strips, so ``cs`` is the cluster's centre in strips. The column group is ``g = cs[7:4]`` (16 groups). The projected strip is

``p = cs + WINDOW[g].offset + MODPOS``

as a signed sum. For each valid strip cluster with centre ``c``, the bend is ``d = c - p``. The pair is a candidate stub when ``|d| <= WINDOW[g].width``; the stub then has column ``cs``, row ``rs``, sign ``d < 0`` and magnitude ``|d|``. A cluster can give up to four candidates, and a crossing up to 16.

Stub selection
~~~~~~~~~~~~~~

The partition keeps the four candidates that come first in the stub order and presents them in that order in slots 0 to 3 of ``stub_word``. Slots without a stub are all zeros. ``DROP_COUNT`` counts the candidates beyond four.

Top function
------------

Frames
~~~~~~

A frame is the stubs of up to eight consecutive crossings of all four partitions. Each partition stub becomes a frame stub with its crossing offset and partition number. The frame keeps the 15 stubs that come first in the stub order over all its crossings and partitions, and ``TRUNC_COUNT`` counts the rest.

A frame is sent as 24 words of 16 bits on ``ser_data``. Word *w* is bits ``383 - 16w`` down to ``368 - 16w`` of the 384-bit frame ``{header, stub 0, ..., stub 14, 8'h00}``, where stub 0 comes first in the stub order. Unused stub positions are all zeros.

Header (16 bits)

========  ===========  =================================================================================
bits      field        meaning
========  ===========  =================================================================================
15:11     words        words sent in this frame, header included (1 to 24)
10:7      stubs        stubs kept in the frame (0 to 15)
6         short        1 when a resync or a ``clk_bx`` reset closed the frame before its eighth crossing
5:0       number       frames sent since the core reset was released, modulo 64
========  ===========  =================================================================================

``ser_strobe`` is high for exactly the cycle in which the header is on ``ser_data``. The header of a frame is on the port exactly 48 core cycles after the ``clk_bx`` edge that sampled the frame's first crossing. Words 1 to ``words - 1`` follow in the next cycles. A frame is 24 words long unless the next frame's header is due earlier, in which case it holds only the words up to that cycle and its header says so. Between frames, and before the first frame after a reset, ``ser_data`` is 0.

Resync
~~~~~~

A resync command closes the frame in collection after its last crossing before the resync, and the resync crossing begins a new frame. The crossings that the closed frame lacks are empty. The closed frame is sent at the fixed latency of its own first crossing and, if it is still being sent when the next header is due, it is cut there. A resync on a crossing whose offset is already 0 changes no frame. Frames are numbered and sent in order, and no frame is lost or changed by later resyncs, however close together they come.

Partition tags
~~~~~~~~~~~~~~

The top keeps its own copy of the partitions' tag counter, with the same rule and the same ``bx_resync``, and ``ALIGN_ERR`` counts the valid stubs whose tag differs from it. The partitions see a resync one crossing late, so the resync crossing itself carries the previous tag plus one, and the top expects exactly that. A count therefore shows a partition whose ``clk_bx`` domain left reset in another cycle than the top's, or a fault on the stub path.

Fast commands
~~~~~~~~~~~~~

``fe_fcmd`` is sampled at every ``clk_bx`` edge.

==========  ===========  ============================================================================
code        command      action
==========  ===========  ============================================================================
``8'h00``   idle         none
``8'h5A``   L1 accept    counted in ``L1_COUNT``
``8'hC3``   resync       the crossing sampled at this edge is crossing 0; counted in ``RESYNC_COUNT``
other       unknown      counted in ``FCMD_ERR``, otherwise ignored
==========  ===========  ============================================================================

Ports of cse_pair
-----------------

=====================  =====  ============  =====================================================
port                   dir    clock         function
=====================  =====  ============  =====================================================
``clk_core``           in                   core clock, 8.316 ns
``clk_bx``             in                   crossing clock, ``clk_core`` divided by 3
``clk_scan``           in                   scan shift clock
``rst_core_n``         in     async         core domain reset, active low
``rst_bx_n``           in     async         ``clk_bx`` domain reset, active low
``scan_mode``          in     static        1 replaces both functional clocks by ``clk_scan``
``scan_en``            in     ``clk_scan``  1 shifts the scan chains
``scan_in[15:0]``      in     ``clk_scan``  scan chain inputs
``scan_out[15:0]``     out    ``clk_scan``  scan chain outputs
``fe_word[111:0]``     in     ``clk_bx``    one crossing's front-end word
``bx_resync``          in     ``clk_bx``    resync, one ``clk_bx`` cycle after the command
``stub_word[95:0]``    out    ``clk_core``  slot *k* at bits ``24k+23:24k``
``stub_strobe``        out    ``clk_core``  high in the cycle that ``stub_word`` holds a crossing
``cfg_valid``          in     ``clk_core``  register request, one cycle
``cfg_write``          in     ``clk_core``  1 for a write
``cfg_addr[7:0]``      in     ``clk_core``  register address
``cfg_wdata[15:0]``    in     ``clk_core``  write data
``cfg_ack``            out    ``clk_core``  answer, one cycle
``cfg_rdata[15:0]``    out    ``clk_core``  read data, valid with ``cfg_ack``
=====================  =====  ============  =====================================================

Partition timing
~~~~~~~~~~~~~~~~

The stubs of a crossing are on ``stub_word`` with ``stub_strobe`` high in the cycle after the 14th ``clk_core`` edge that follows the ``clk_bx`` edge that sampled its ``fe_word``, so the top registers them at edge 15. ``stub_strobe`` is high once for every crossing that the partition processes, whether or not it has stubs, and low otherwise. ``stub_word`` is all zeros whenever ``stub_strobe`` is low.

The tag counter gives the crossing sampled at an edge at which ``bx_resync`` is high the tag 1, since the top registers the command once and the resync crossing itself, one ``clk_bx`` cycle earlier, had tag 0. Every other crossing takes the previous tag plus one, modulo 16, and the first crossing after the release of ``rst_bx_n`` takes tag 0, or tag 1 when ``bx_resync`` is high with it.

Configuration bus
~~~~~~~~~~~~~~~~~

A request is ``cfg_valid`` high for one cycle with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The partition raises ``cfg_ack`` for one cycle two cycles later (a request sampled at edge *t* is answered in the cycle after edge *t* + 1), with ``cfg_rdata`` holding the register's value before any write of the same request. Requests may come in consecutive cycles, and each is answered in order. Writes to unmapped addresses are ignored and reads return 0, both with an acknowledge. ``cfg_rdata`` is 0 whenever ``cfg_ack`` is low. A write to a window, ``MODPOS`` or ``LABEL_LIMIT`` applies to every crossing sampled from 20 cycles after its acknowledge; a crossing sampled earlier may see the old or the new value.

Partition registers
~~~~~~~~~~~~~~~~~~~

============  ===============  ======  =========  ==========================================
address       name             access  reset      bits
============  ===============  ======  =========  ==========================================
0x00 - 0x0F   ``WINDOW[g]``    rw      0x0004     [9:4] offset, signed; [3:0] width
0x10          ``MODPOS``       rw      0x0000     [5:0] module-position correction, signed
0x11          ``LABEL_LIMIT``  rw      see text   [5:0] usable labels per crossing
0x12          ``SPLIT_COUNT``  rc      0x0000     runs not taken for want of a label
0x13          ``DROP_COUNT``   rc      0x0000     candidates beyond four per crossing
0x14          ``LABELS``       ro      labels     ``NUM_LABELS``
============  ===============  ======  =========  ==========================================

Unused bits read 0. ``LABEL_LIMIT`` resets to ``NUM_LABELS`` / 2, the labels of one lane, and reads back as written; a value above ``NUM_LABELS`` / 2 acts as ``NUM_LABELS`` / 2, and 0 takes no run. A crossing opens at most four clusters, so only values from 0 to 3 change the result. The counters (rc) saturate at 0xFFFF, and any write clears them; a clear and an increment in the same cycle leave 0. A crossing's increments reach ``SPLIT_COUNT`` and ``DROP_COUNT`` by the 14th ``clk_core`` edge after the ``clk_bx`` edge that sampled it.

Ports of cse_top
----------------

=====================  =====  ============  =================================================
port                   dir    clock         function
=====================  =====  ============  =================================================
``clk_core``           in                   core clock, 8.316 ns
``clk_bx``             in                   crossing clock, ``clk_core`` divided by 3
``clk_ring``           in                   ring clock, 100 ns, asynchronous
``clk_scan``           in                   scan shift clock
``rst_core_n``         in     async         core domain reset, active low
``rst_bx_n``           in     async         ``clk_bx`` domain reset, active low
``rst_ring_n``         in     async         ring domain reset, active low
``scan_mode``          in     static        1 replaces every functional clock by ``clk_scan``
``scan_en``            in     ``clk_scan``  1 shifts the scan chains
``scan_in[15:0]``      in     ``clk_scan``  scan chain inputs
``scan_out[15:0]``     out    ``clk_scan``  scan chain outputs
``fe0_word[111:0]``    in     ``clk_bx``    front-end word of ``u_pair0``
``fe1_word[111:0]``    in     ``clk_bx``    front-end word of ``u_pair1``
``fe2_word[111:0]``    in     ``clk_bx``    front-end word of ``u_pair2``
``fe3_word[111:0]``    in     ``clk_bx``    front-end word of ``u_pair3``
``fe_fcmd[7:0]``       in     ``clk_bx``    fast command
``ser_data[15:0]``     out    ``clk_core``  frame word
``ser_strobe``         out    ``clk_core``  high with each frame's header
``ring_in[8:0]``       in     ``clk_ring``  ring symbol in
``ring_out[8:0]``      out    ``clk_ring``  ring symbol out
=====================  =====  ============  =================================================

Register ring
~~~~~~~~~~~~~

A ring symbol is 9 bits: bit 8 marks the first symbol of a frame, bits 7:0 carry a byte. The idle symbol is 0. A request frame is four symbols in consecutive ``clk_ring`` cycles:

=======  ======================================================
symbol   content
=======  ======================================================
0        bit 8 = 1, bit 7 write, bits 6:3 zero, bits 2:0 target
1        address
2        write data [15:8] (any value for a read)
3        write data [7:0] (any value for a read)
=======  ======================================================

Target 0 to 3 is the configuration bus of ``u_pair0`` to ``u_pair3``, and target 4 the top's registers. A symbol with bit 8 set always starts a new frame and discards a frame not yet complete.

Each complete request is answered by one response frame on ``ring_out``, which begins at most 16 ``clk_ring`` cycles after the later of the request's last symbol and the release of ``rst_core_n``:

=======  =======================================================================
symbol   content
=======  =======================================================================
0        bit 8 = 1, bit 7 write, bits 6:5 status, bits 4:3 zero, bits 2:0 target
1        address
2        read data [15:8] (0 for a write or a status other than 0)
3        read data [7:0] (0 for a write or a status other than 0)
=======  =======================================================================

Status 0 is done, 1 is no answer (the partition gave no acknowledge within 8 cycles), 2 is refused (the core was reset while the request was pending, and the access was not made), 3 is a bad target (5 to 7). Status 0 means that the access was made exactly once, and every other status that it was not made. No access is ever made twice.

The ring side passes a request to the core at the ``clk_ring`` edge that samples its last symbol. A request passed while the core domain is in reset, or passed before ``rst_core_n`` falls and not yet done when it falls, is refused. A request to a bad target gets status 3 in every case. A request passed from the 8th ``clk_core`` edge after ``rst_core_n`` rises is served. A request passed in between may be served or refused, and its status says which. If the access was done before the core reset, the response is status 0 with the data read before the reset, and the reset then returns the registers to their reset values as usual. Status 1 can't occur while the top and the partitions share ``rst_core_n``; it covers a partition that gives no acknowledge. The ring master may begin a request in the ring cycle of the previous response's last symbol or later; a request that begins earlier is ignored and gets no response. ``ring_out`` is idle (0) outside response frames.

Top registers (target 4)
~~~~~~~~~~~~~~~~~~~~~~~~

========  ================  ======  =======  ================================================
address   name              access  reset    content
========  ================  ======  =======  ================================================
0x00      ``ID``            ro      0x5CE0   design identifier
0x01      ``FRAME_COUNT``   rc      0        frames sent, modulo 2^16
0x02      ``L1_COUNT``      rc      0        L1 accept commands, modulo 2^16
0x03      ``RESYNC_COUNT``  rc      0        resync commands, modulo 2^16
0x04      ``TRUNC_COUNT``   rc      0        stubs beyond 15 in a frame, saturating
0x05      ``ALIGN_ERR``     rc      0        stubs whose tag differs, saturating
0x06      ``FCMD_ERR``      rc      0        unknown fast commands, saturating
0x07      ``CUT_COUNT``     rc      0        frames sent with fewer than 24 words, saturating
========  ================  ======  =======  ================================================

Other addresses read 0 and ignore writes. Any write to an rc register clears it, and a clear and an increment in the same cycle leave 0. All top registers are in the core domain: the fast-command counters count commands whose crossing is sampled from the 8th ``clk_core`` edge after ``rst_core_n`` rises, and are cleared by ``rst_core_n`` alone. A fast command is counted by the third ``clk_core`` edge after the ``clk_bx`` edge that samples it, a stub in ``ALIGN_ERR`` by the 20th after its crossing's, and a frame in ``FRAME_COUNT``, ``CUT_COUNT`` and ``TRUNC_COUNT`` by the edge after its header.

Resets
------

``rst_core_n``, ``rst_bx_n`` and ``rst_ring_n`` are asynchronous and active low. Each level synchronizes each reset in its own domain, so the assertion acts at once and the release two edges of the domain's clock later. The domain's registers first act out of reset at the third edge of its clock after the reset port rises: the first crossing after ``rst_bx_n`` is sampled there, and a ``cfg_*`` request of ``cse_pair`` or a ring symbol is first taken there. A reset of one domain leaves the other domains running.

==============  ==========================================  =============================================================
reset           minimum low time                            clears
==============  ==========================================  =============================================================
``rst_core_n``  8 ``clk_core`` cycles                       every core-domain register but those below
``rst_bx_n``    4 ``clk_bx`` cycles                         capture and fast-command registers, tag and crossing counters
``rst_ring_n``  4 ``clk_ring`` cycles                       the ring side of the ring controller
==============  ==========================================  =============================================================

Some core-domain registers are not cleared by ``rst_core_n``, on purpose. The phase trackers' sample registers keep following ``clk_bx``, so that the first crossing after the release is loaded once. The ring controller's request synchronizer and its held answer keep the handshake's state, so that a request pending across a core reset is never served twice. The rest of the ring controller's core side resets synchronously from a copy of ``rst_core_n`` taken by a two-flop synchronizer. It enters reset at the third ``clk_core`` edge after the assertion and leaves it two edges after the other core-domain registers, so the held answer loads only at clock edges, and an answer stored in between is replaced by status 2. The crossing capture registers on both sides of the ``clk_bx`` boundary take their reset synchronously.

What is seen at the ports:

``rst_core_n`` alone
   ``stub_strobe``, ``stub_word``, ``cfg_ack``, ``ser_strobe`` and ``ser_data`` are 0 while the core domain is in reset, and crossings in the pipeline are lost. Every crossing sampled from the 8th ``clk_core`` edge after ``rst_core_n`` rises is processed. The first frame sent is the first whose first crossing is sampled from then on; its number is 0. Configuration registers return to their reset values. A ring request that is pending or arrives during the reset is answered with status 2 after the release, and the access is not made.

``rst_bx_n`` alone
   No crossing is sampled while the ``clk_bx`` domain is in reset, and none of the partitions' crossings in the core pipeline is lost or changed. The frame in collection is closed as by a resync. The first crossing sampled after the release is crossing 0 and begins a new frame. Fast commands are ignored during the reset.

``rst_ring_n`` alone
   ``ring_out`` is idle and ``ring_in`` is ignored during the reset. An access that the core had already begun is completed once, and its response is lost. The next request after the release is served normally.

No port accepts a transfer while the logic behind it is in reset.

Scan
----

``scan_in`` and ``scan_out`` are declared in the RTL of both levels, and the chains are inserted by the flow. In the RTL, ``cse_pair`` drives ``scan_out`` to 0, and ``cse_top`` chains the partitions from ``u_pair3`` to ``u_pair0`` and drives its ``scan_out`` from ``u_pair0``'s. With ``scan_mode`` at 1 every functional clock is replaced by ``clk_scan`` and every reset synchronizer passes its reset port straight through.
