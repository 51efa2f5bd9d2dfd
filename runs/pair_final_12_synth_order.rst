Partition final 12: a synthesis that repeats
============================================

``make signoff`` was started from a fresh clone of dde9f00, whose partition files equal those of
``pair_final_11``. The partition it built was not ``pair_final_11``, and its sign-off failed on
the record of figures::

   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 5150, recorded as 5146 (within 0.02)
   SIGNOFF FAIL cse_pair (not signed off): 29 passed; failed: record

The run was stopped after the partition's sign-off (``pair_clean_01`` in ``runs.csv``).

Cause
-----

The two netlists hold the same cells with the same connections, but 272 of the buffers that
join aliased nets carry other names and stand in another order. RTLIL written after every
command of ``flow/scripts/synth.tcl`` in two runs that differed by one environment variable is
equal up to the second ``splitnets``, after which the module's wires and aliases come in
another order. ``splitnets`` keeps its work list in a map keyed by the wire's address, so the
order follows the heap, which moves with the checkout's path and the environment. ``insbuf``
then names the alias buffers in that order. Yosys no longer sorts the design inside ``opt`` and
``opt_clean``, which used to hide this (Yosys pull request 5621, "Remove ``Design::sort()`` calls from optimization passes").

==========================================  ==========================
synthesis of the same files                 netlist the same
==========================================  ==========================
same folder, three runs                     yes
``HOME`` and ``TMPDIR`` changed             no
one more environment variable               no
Yosys with randomized pointers (``-M``)     no
the checkout at another path                no
==========================================  ==========================

The layouts then part at detailed routing: placement, the clock tree and global routing read
the same worst slack (-0.144 ns placed, +0.003 ns after the tree, -0.158 ns at
global route), and the routed database read +0.079 / +0.025 ns in ``pair_final_11`` and
+0.026 / +0.022 ns in ``pair_clean_01``. The counts of timed and excepted endpoints moved with the
layout (15,207 and 5,150 against 15,205 and 5,146); which endpoints differ was not traced.

Fix
---

``sort`` runs after the second ``splitnets`` (37bcc2b). With it the partition's and the top's
netlists came out the same in all the runs of the table above, with the same cell counts and
area as before.

Result
------

``pair_final_12`` was built by ``make pair-final-views`` with the files of 37bcc2b, and the same
target was run in a second checkout at another path. The two builds gave byte-identical
netlists, placed and clock-tree databases, global-route DEF and guides, and final DEF. The two
GDS files differ in their bytes, which was not traced further.

==============================  ================  ================
figure                          pair_final_11     pair_final_12
==============================  ================  ================
placement, setup                -0.144 ns         -0.144 ns
global route, setup             -0.158 ns         -0.158 ns
routed, setup / hold            +0.079 / +0.025   +0.108 / +0.010
sign-off, setup / hold          +0.0785 / +0.0295  +0.1023 / +0.0250
cell area                       391,976 um2       392,074 um2
excepted endpoints              5,146             5,160
==============================  ================  ================

``signoff run signoff/cse_pair.toml --record`` on it gives SIGNOFF PASS with 29 checks, and its
figures are now those of ``runs/signoff.csv``. Detailed routing, the eco and the antenna rounds
repeated exactly in the two checkouts at their pinned thread counts, so a fresh clone of this
commit builds the same partition.

``make signoff-pair`` was then run from a fresh clone of 475f828 (``pair_clean_02``). Its final
DEF and its three Liberty views equal those of ``pair_final_12`` byte for byte, and its sign-off
gives SIGNOFF PASS with 30 checks, the record of figures among them::

   SIGNOFF PASS cse_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
