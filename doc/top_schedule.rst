Top-level frame schedule
========================

The top level of Vaal-CSE turns the partitions' stubs into frames on a fixed schedule that is counted from the ``clk_bx`` edge that samples a frame's first crossing. In this document that edge is core edge *T*, a cycle is a ``clk_core`` cycle, and "edge *T* + *n*" is the *n*-th core edge after it. The port behaviour is fixed by the interface specification (sections "Frames", "Resync" and "Register ring"), and this document gives the internal schedule that meets it.

Crossing records
----------------

``fcmd_decode`` registers the fast command and the crossing number on ``clk_bx``, together with a toggle. The core domain samples the toggle every cycle and loads the crossing record on the core edge that follows each ``clk_bx`` edge (edge *T* + 1). When no toggle is seen for three cycles, because the ``clk_bx`` domain is in reset, an empty record is loaded at the same phase, so every three-cycle slot carries exactly one record, full or empty. A record is full only when it was sampled from the 8th core edge after the release of ``rst_core_n``.

A frame is opened only by a full record whose crossing offset is 0, and it is closed by the record that follows its last crossing, full or empty. An empty record never opens a frame, so after a close by a ``clk_bx`` reset no frame is collected until the next full record at offset 0, and the full records that arrive in the middle of a frame after a core reset are never written, numbered or counted. The packing register of the frame's parity loads at the same edge after every close, whatever closed the frame.

Records move through a four-slot delay line and reach the stub input registers at edge *T* + 15, together with the partitions' stubs of that crossing. Empty records flow down the same pipeline, so the record that follows a frame's last crossing always reaches the frame selection three cycles after that crossing.

Top budget
----------

The last crossing of a full frame is sampled at edge *T* + 21 and its stubs are on ``stub_word`` in the cycle after edge *T* + 35.

=======  ===========================================  ================  =======
edge     action                                       unit              cycles
=======  ===========================================  ================  =======
T + 36   stub input registers load                    cse_top           1
T + 37   exchanges of both merges decided             stub_merge        1
T + 38   crossing merged, 15 slots kept               stub_merge        1
T + 39   kept list and crossing compared              frame_select      1
T + 40   exchanges of the frame selection decided     frame_select      1
T + 41   kept list merged with the crossing, written  frame_select      1
T + 42   frame closed by the next slot's record       frame_select      1
T + 43   first buffer write (word 0)                  frame_buffer      1
T + 44   word 0 read at the slot in T + 44 to T + 47  frame_buffer      up to 4
T + 48   header on ``ser_data`` with ``ser_strobe``   output_formatter
=======  ===========================================  ================  =======

Both merges move stubs through networks of exchanges. An exchange puts the entry that comes first of its two wires on the lower wire, and each level of a network exchanges disjoint pairs of wires at one distance. ``stub_merge`` uses Batcher's odd-even merge, first of partition 0 with partition 1 and of partition 2 with partition 3 (4 + 4, three levels), then of the two pairs (8 + 8, four levels). ``frame_select`` compares kept stub *i* with new stub 14 − *i* and keeps the one that comes first. Both lists are sorted, so the 15 entries kept are the 15 that come first of the 30, and they form a bitonic sequence. A bitonic merger of 16 wires (half-cleaners at distances 8, 4, 2 and 1, four levels) sorts it. The merger sorts bitonic sequences only and is not a full sort. The sequence lies on wires 1 to 15, and wire 0 stands for a pad that comes before every entry and that no exchange moves, so it has no logic.

The half-cleaners pair wire *i* with wire *i* + *d* where bit *d* of *i* is 0, so their pairs are neighbours in a butterfly. The odd-even merges are not butterflies. Their first level pairs the two lists slot by slot, but every later level at distance *d* pairs wire *i* with wire *i* + *d* where *i* / *d* is odd, for example wires 2 and 4, 3 and 5, 6 and 8 at distance 2 of the 8 + 8 merge.

A partition presents its stubs in the stub order in slots 0 to 3, with its empty slots after them. The stubs of one crossing differ in partition, and every stub of the kept list belongs to an earlier crossing of the frame than the new crossing. An entry therefore comes before an entry of a later list (a higher partition, or the crossing against the kept list) when its {empty, magnitude} is not greater, and before an entry of its own list when its place in that list is lower. Two empty slots compare as equal, as if their magnitudes were all ones. Every list is then sorted in this order, which is the stub order for taken stubs and a strict total order on all entries, so the networks, which are not stable, give one result for every arrangement of equal magnitudes. A comparison reads 5 bits of each entry. The order of empty slots among themselves is decided by their tie-break, the list and the place in it, and it never reaches a port, because ``frame_buffer`` writes an empty slot as 24 zero bits.

No level of a network compares. Every exchange is decided in an earlier cycle from comparisons between the two sorted lists that meet, and the entries then pass all levels through multiplexers alone. A compare on every level put a 9- or 10-bit comparison and the fan-out of its result to some 50 multiplexer bits on each level, about 3 ns after placement, and four levels did not fit in a cycle.

When two sorted lists meet, the outcome of every exchange follows from their split: for each count *k*, the number *x* of entries of the first list among the *k* entries that come first. The comparisons of entry *x* − 1 of the first list with entry *k* − *x* of the second, along one diagonal, form a thermometer code of *x*, so each split is the AND of two comparisons. By the 0-1 principle an exchange swaps exactly when, for some *k*, the network run on zeros for the *k* entries that come first and ones for the rest brings a one to its lower wire and a zero to its upper wire, and that depends on the split at *k* alone. A constant function in the RTL runs each network in this way for every split, and an exchange is decided by the OR of the splits at which it swaps. A crossing that starts a frame forces every comparison of a kept stub with a new one to put the new stub first, so the kept list is replaced by the crossing, empty new slots included.

=======  ================  =====================  ==========================================================
edge     unit              register               contents
=======  ================  =====================  ==========================================================
T + 37   ``stub_merge``    ``first_slots``        16 slots of 22 bits, as they arrive
T + 37   ``stub_merge``    ``first_pair_swap``    18 decisions of the 4 + 4 merges
T + 37   ``stub_merge``    ``first_final_swap``   25 decisions of the 8 + 8 merge
T + 38   ``stub_merge``    ``out_keys``           15 keys of 25 bits, merged
T + 39   ``frame_select``  ``ahead``              120 comparisons of kept stub *x* with new stub *y*, *x* + *y* < 15
T + 40   ``frame_select``  ``decided``            43 decisions, 15 of the selection and 28 of the merger
T + 41   ``frame_select``  ``kept``               15 keys of 25 bits, merged
=======  ================  =====================  ==========================================================

At *T* + 37 ``stub_merge`` registers the 16 slots {empty, magnitude, partition, address, sign} as they arrive, with their tag checks and the decisions of all three merges. The pairs are not merged yet, so the comparisons of the 8 + 8 merge are built from the raw slots. Each slot of partitions 2 and 3 is compared with the eight slots of partitions 0 and 1, and the two thermometer codes give how many of them come before it. The number of slots of the other partition that come before it gives its place *y* in the merge of partitions 2 and 3. Entry *x* of the first pair comes before entry *y* of the second exactly when more than *x* slots of partitions 0 and 1 come before the slot at place *y*. At *T* + 38 ``stub_merge`` moves the slots through the seven levels, adds the crossing offset to each key, keeps the first 15 slots, and counts the stubs and the tag mismatches. The stub count takes all 16 slots, the dropped one included, and a frame's excess over 15 stubs is what its close records for ``TRUNC_COUNT``. The merged crossing stays in the output registers of ``stub_merge`` until *T* + 41.

The merged crossing and the kept list both hold from *T* + 38 to *T* + 41. ``frame_select`` registers their comparisons at *T* + 39 and the 43 decisions at *T* + 40, and writes the merged list at *T* + 41 through the five levels. The kept list of the previous crossing was written at its *T* + 41, which is this crossing's *T* + 38, so the loop from the kept list through the next crossing's comparisons back to the kept list closes in three cycles. Writing the list at *T* + 41 rather than earlier keeps a closed frame there until its packing register loads (see Writer). Every register-to-register path of both units is timed as a single cycle.

The RTL asserts once a crossing that the merged crossing and the kept list are in the stub order, with empty slots last.

The header itself is built from the frame table at edge *T* + 48 and has six cycles in hand. The path through the buffer has none in the worst phase of the read slots: when the slot falls at edge *T* + 44, word 0 must be written at edge *T* + 43, the first edge after the close. When the slot falls at edge *T* + 43, the writer skips it and writes at edge *T* + 44, and the read then comes at edge *T* + 47. Either way the read data register at the macro pins holds word 0 before edge *T* + 49, when the first stub word is sent.

Frame buffer
------------

Frame *f* (counted from 0 after the core reset, modulo 128) is written to buffer *f* mod 2 at its own eight-word slot, address ``{f[6:1], word[2:0]}``. The header is not stored, because the word count of a frame closed by a ``clk_bx`` reset is not known when the frame closes. Buffer word *b* holds frame words 4 *b* + 1 to 4 *b* + 4, taken from the 368 bits ``{stub 0, ..., stub 14, 8'h00}``, so word 5 holds frame words 21 to 23 and 16 zero bits. Slots 6 and 7 of each eight are never used. A slot is reused only 128 frames later, and at most 17 frames are between their close and their last word, so a waiting frame is never overwritten.

Only the buffer words that will be sent are written and read.

===================  ==========  ============
slots to next start  words sent  buffer words
===================  ==========  ============
1                    3           1
2                    6           2
3                    9           2
4                    12          3
5                    15          4
6                    18          5
7                    21          5
8 or more            24          6
===================  ==========  ============

The frame table holds, for the 16 most recent frames, the slots to the next start, the short flag and the stub count. The slot count is held at 8 until the next start is seen, so it is always an upper bound for the writer and is exact by edge *T* + 25, long before the header is built.

Read slots
~~~~~~~~~~

A free-running counter marks every fourth core edge as a read slot of both buffers. The formatter reads only at slots and the writer writes only at the other edges, so a buffer is never read and written in one cycle. The RTL asserts this, and that no word is read before it is written.

Buffer word *b* of frame *f*, with header edge *S*, is needed in the read data register when frame word 4 *b* + 1 is sent at edge *S* + 4 *b* + 1, and the register may only be reloaded after word *b* − 1 was taken at edge *S* + 4 *b* − 3. Any read at an edge in *S* + 4 *b* − 4 to *S* + 4 *b* − 1 meets both, and these four edges hold exactly one slot. Reads of consecutive words, and of consecutive frames in one buffer, fall in windows that do not overlap, because a frame that is cut stops reading before the next header of its buffer's other frames is due.

============  ==================  ========================
frame word    buffer word read    read window (edges)
============  ==================  ========================
1 to 4        0                   S − 4 to S − 1
5 to 8        1                   S to S + 3
9 to 12       2                   S + 4 to S + 7
13 to 16      3                   S + 8 to S + 11
17 to 20      4                   S + 12 to S + 15
21 to 23      5                   S + 16 to S + 19
============  ==================  ========================

Writer
~~~~~~

A frame closes at edge *Y* + 18, where *Y* is the edge of the slot after its last crossing. Its stubs stay in the kept list of ``frame_select`` until edge *Y* + 20, when the next frame's first crossing overwrites it, and at that edge they are copied to the packing register of the frame's parity. Each buffer has its own writer, which takes the frames of its parity in order. It writes from the kept list at edges *Y* + 19 and *Y* + 20 and from the packing register after that, until the packing register is reloaded by frame *f* + 2 at edge *Y*\ :sub:`f+2` + 20.

Because *Y*\ :sub:`f+2` is at least six cycles after *Y*\ :sub:`f`, a frame has at least eight edges for its writes, of which at most two are read slots, which leaves the six writes of a full frame. A frame can only start late, because its predecessor in the same buffer is still being written, when the two frames between them are one crossing each. The predecessor then has at most four words to write, so the late frame still ends before its packing register is reloaded. The RTL asserts that the packing register is never reloaded while its frame still has words to write.

Full frames
~~~~~~~~~~~

For a run of full frames the slots are 24 cycles apart. Frame *f* closes at *T* + 42, writes its six words between *T* + 43 and *T* + 50, and is read from *T* + 44 to *T* + 67. The next frame of the same buffer closes at *T* + 90, long after.

Resync
------

A resync makes its own crossing number 0, so the next slot record starts a frame, and the frame in collection closes on that record exactly as it would after its eighth crossing. The closed frame keeps its own header edge *T* + 48. Its word count is three times the slots from its start to the next start, at most 24, so it ends exactly when the next header is due. A reset of ``clk_bx`` alone closes the frame in the same way, through the first empty record, and the word count then follows from the first start after the release.

Worked example
~~~~~~~~~~~~~~

Frame A starts at edge *T*. Resyncs arrive with the crossings sampled at *T* + 9 and *T* + 15, so frame A holds three crossings, frame B two, and frame C starts at *T* + 15 and is full. A is frame *f* in buffer 0, B is frame *f* + 1 in buffer 1, C is frame *f* + 2 in buffer 0 at the next slot.

=======  ==========  =========  =========  ======  ==================  ===================
frame    first edge  close      header     words   buffer words        reads
=======  ==========  =========  =========  ======  ==================  ===================
A        T           T + 27     T + 48     9       0, 1                T + 44 to T + 51
B        T + 9       T + 33     T + 57     6       0, 1                T + 53 to T + 60
C        T + 15      T + 57     T + 63     24      0 to 5              T + 59 to T + 82
=======  ==========  =========  =========  ======  ==================  ===================

A is sent from *T* + 48 to *T* + 56 and B begins at *T* + 57, so neither overlaps the other on the port, and both headers say short with fewer than 24 words. C closes while A and B are waiting or being sent, but it writes only its own slot, and A's reads in buffer 0 ended at *T* + 51, before C's first write at *T* + 58. With a resync on every crossing each frame has one crossing and three words, closes every three cycles, and needs one write and one read, so each buffer sees one write and one read every six cycles.

Register ring handshake
-----------------------

The ring side of ``ring_controller`` receives a request frame, raises ``ring_req`` with the write flag, target, address and data held in registers, and waits for the synchronized acknowledge. The core side synchronizes ``ring_req`` (``u_ring.u_req_sync``, not reset), loads the request fields when the synchronized request is seen from idle, makes the access, stores the status and read data (not reset), and raises ``core_ack`` three edges later. The core side takes ``rst_core_n`` through a two-flop synchronizer (``u_ring.u_live_sync``), so it sees a core reset two edges late. An answer stored in those two edges is replaced by status 2 at the edge that sees the reset, and the acknowledge waits until no answer is that young, so the ring never takes an answer stored after the reset fell. The ring side captures the status and data when its synchronized acknowledge (``u_ring.u_ack_sync``) rises, drops the request, and sends the response while the core drops its acknowledge after seeing the request fall. A new request is raised only when the acknowledge is seen low.

Each partition has its own configuration bus registers, loaded only for requests to it. The fields are loaded when the access begins and ``cfg_valid`` rises a cycle later, so the fields have two cycles to reach the partition. The partition's ``cfg_ack`` and ``cfg_rdata`` are registered for a cycle before the controller takes them, and the answer still comes well inside the timeout of 8 cycles.

The answered flag on the core side, also not reset, is set when an answer is stored and cleared whenever the synchronized request is low. After a core reset a request that is already high is answered again with the stored answer when the flag is set, and with status 2 when it is not. An access is therefore made at most once, and status 2 is given only for an access that was not made.

=====  =============================  ==============================================  ==============================================
phase  state                          ``rst_ring_n`` alone                            ``rst_core_n`` alone
=====  =============================  ==============================================  ==============================================
1      idle                           nothing to lose                                 a request arriving in the reset waits, then gets status 2
2      request high, core not yet     request falls at the next ring edge; the core   the access is not made; status 2 after release
       seen                           still sees it, makes the access once and the
                                      response is lost
3      core making the access         access completed once, response lost            partition reset with it; status 2 after release
4      acknowledge high, not yet      acknowledge drops when the core sees the        acknowledge drops; the stored answer is sent
       seen by the ring               request low; response lost                      again after release
5      request low, acknowledge high  response lost; the core returns to idle         acknowledge drops; the core returns to idle
6      response being sent            ``ring_out`` goes idle, response lost           response completes normally
=====  =============================  ==============================================  ==============================================

In every phase the next request after the release of either reset is served normally, once the acknowledge has been seen low.
