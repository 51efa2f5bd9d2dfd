# Vaal-CSE

Vaal-CSE is the cluster-and-stub engine of the pixel-strip module concentrator, the chip's whole trigger path, in IHP SG13G2 at 120.24 MHz. Four identical partitions (`cse_pair`, placed as `u_pair0` to `u_pair3`) each take one front-end pair's crossing every three core cycles, cluster its pixel runs, correlate the clusters with the strip clusters and keep the four stubs of smallest bend. The top level (`cse_top`) merges the partitions' stubs into 8-crossing frames of 15 stubs, sends them east on a 16-bit port, and holds the register ring.

<img src="runs/cse_top_final.png" alt="cse_top routed" height="480">

The routed top (`top_final_18`, supply straps hidden): the four partitions stand in a column on the west with 20 um channels between them, the two frame-buffer SRAMs at the north-east, and the top's own logic in the strip east of the column. The routed partition is in `runs/cse_pair_final.png` (`pair_final_12`).

## Status

The partition is signed off. The top is not, because its mutant check catches 24 of 30 against a bar of 26, and that is its only open sign-off item. Release 1.0 has not been made: `signoff run --release` needs nothing open, and `make signoff` has not yet run end to end from a clean checkout.

Both levels are now built by `make` with the files of 37bcc2b. Two clean builds of the partition from the same files had differed, because the synthesis named its alias buffers in an order that moved with the checkout's path and environment. The synthesis now sorts the design after `splitnets`, and two builds in different checkouts gave the same netlist and the same final DEF byte for byte (`runs/pair_final_12_synth_order.rst`).

The partition (`pair_final_12`) passes sign-off: `signoff run signoff/cse_pair.toml` gives SIGNOFF PASS with 29 checks, setup +0.102 ns and hold +0.025 ns. Utilization is 54.26% against 52% and the project's tolerance of 2 points, because the core is held at the outline of the RTL freeze.

The top (`top_final_18`, built on the partition's views) passes 29 of the sign-off's checks: setup +0.189 ns and hold +0.051 ns in both modes at every corner, the electrical limits, the kit's DRC deck and LVS with the partition's cell taken from the partition's own passing run, levels, antennas, routing, grid, IR drop, crossings, clocks, exceptions, equivalence, the gate-level runs, the bench and coverage. Each frame-buffer SRAM output now drives a buffer at its pin, and the worst of them reads 9.08 fF against its limit of 64 fF (66.02 fF in `top_final_16`, `runs/top_final_18_sram_outputs.rst`). The pending row of the mutant check lists, for each survivor, the proof or trace that finds no change at the top's ports. Two of them are narrower than the rest. The proof for `frame_select` assumes that its keys arrive in order, which the bench checks and no proof covers. The row-merge survivor does change the box read out for an invalid cluster, which the correlator does not use.

The project's own scripts (`make measure` on both final layouts) find flat setup and hold met in both modes at every corner (setup +0.102 ns, hold +0.048 ns), and hold buffers at 1.14% of the partition's cell area, 4.64% of the top's and 2.01% flat. The partition meets every clock target, and so does `clk_bx` against `clk_core` at the top's crossing flops (0.367 ns against 0.4). The top's other clock targets still miss by small margins: `clk_core` registers spread over 0.636 ns against 0.6 and reach 3.083 ns against 3.0, `clk_bx` reaches 3.043 ns, flat `clk_core` skew is 0.822 ns against 0.8, and the trunk reaches the latest partition at 1.292 ns against the plan's 1.2. `make checks` (scan shift, capture and four-state) passes on both final netlists. The hand-off views of both layouts were written by `make views`. The partition's Liberty views still read its inputs up to 0.204 ns better than its own timing, because `write_timing_model` leaves the derates out (`make measure-views`).

`NUM_LABELS` is 24, the value from 24 to 48 whose first synthesis came nearest 17,000 cells (17,213 at 24, 18,746 at 32). A crossing opens at most four clusters, so a lane never holds more than four live labels, and the table's size changes the cell count but not the result (review finding R26). The split path is reached through the `LABEL_LIMIT` register.

## RTL freeze

The RTL is frozen at commit 3db224d. From there an RTL change needs a reason from a report, a review finding or a failing test. Six changes have been made since.

| commit | change | reason |
| --- | --- | --- |
| 77b863a | `strip_store`'s and `pair_capture`'s assertions start after the first reset, outside synthesis | the top's gate-level runs from random starts failed on them |
| 8a21d73 | the row merge's label entries are chosen on the data side, their clock gates open on every merge step | `pair_final_07`: the entry gates' enables, known only at the end of the merge, missed setup against the gates' earlier clock |
| 2faa691 | `stub_merge` and `frame_select` are compare-exchange networks whose exchanges are decided a cycle ahead | `top_route_09`: the slot crossbars did not route in the strip; reviewed as R27 to R33 |
| e343ac5 | the row merge's overlap hits between a step's run and the earlier runs of its word are registered a cycle ahead from `segment_word`, and the step masks them with the taken runs | `pair_final_10`: setup missed by 0.371 ns from `segment_word` through the row and column comparators and the merge to the entry registers |
| f457b77 | the row merge combines the touched boxes in a tree, with the step's own run at the last level | the clock tree stage of e343ac5: the chain of four box compares after the step select became the worst path |
| 0486427 | the row merge's label and box selects take the registered hits of taken runs, without the run's valid bit | placement of f457b77: the valid bit reached the box tree at 3.4 ns through the step select's fanout |

The function, the stub order, the 15-stub truncation and every latency are unchanged, and the benches pass as they were. The proof `touch_ahead` in `tests/proofs/row_merge.sby` shows the row merge of 0486427 equal to that of f2dbc72 at every output in every cycle (k-induction, with crossings at least three core cycles apart). The partition now synthesizes to 19,766 logic cells and the top to 20,295 (buffers apart), against the estimates of 17,000 and 12,000. The top's estimate is corrected to the 20,295 cells of the function as built, of which 3,373 are flops.

The partition's outline is 822.72 x 1307.88 um (1.076 mm2, goal at most 1.08 mm2) and the top's die 1474.08 x 5322.24 um (7.85 mm2, `top_route_10`).

## Targets and results

Figures of the final layouts come from the sign-off command's runs or from the project's own scripts (`make measure`) on the final databases with the sign-off extraction. The commit is the one whose files made the run. `pair_final_12` and `top_final_18` were built by `make` with the files of 37bcc2b, the top on the views of `pair_final_12`.

| target | requirement | measured | run | commit |
| --- | --- | --- | --- | --- |
| partition throughput | one crossing every 3 core cycles | 3.0 cycles, sustained | `pair_final_12` bench | 37bcc2b |
| crossings lost | 0 | 0 at both levels | `pair_final_12`, `top_final_18` bench | 37bcc2b |
| partition latency | at most 14 core cycles | 14, fixed | `pair_final_12` bench | 37bcc2b |
| frame latency | at most 48 core cycles | 48, every frame | `top_final_18` bench | 37bcc2b |
| partition size | about 17,000 cells (estimate) | 19,766 logic cells, buffers apart | `pair_final_12` | 37bcc2b |
| top size | about 12,000 cells (estimate) | 20,295 logic cells, buffers apart | `top_final_18` | 37bcc2b |
| partition utilization | 52% | 54.26% routed, against a tolerance of 2 points (miss) | `pair_final_12` | 37bcc2b |
| partition aspect | about 1.6:1, long side north-south | 1.59, core 802.56 x 1285.20 um | `pair_final_12` | 37bcc2b |
| top channels | at most 25 um, plain | 20.16 um, no cells or rows | `top_final_18` | 37bcc2b |
| skew within a domain | 0.6 ns per level, 0.8 ns flat | partition `clk_core` 0.422 ns with SRAM clock pins (slow) | `pair_final_12` | 37bcc2b |
| | | top `clk_core` 0.636 ns, `clk_scan` 0.636 ns (slow, miss); flat `clk_core` 0.822 ns (slow, miss), `clk_scan` 0.746 ns | `top_final_18` | 37bcc2b |
| insertion delay | 3.0 ns per level, 5.1 ns flat | partition `clk_core` 2.153 ns, `clk_scan` 2.405 ns (slow; plan's share 2.0 ns) | `pair_final_12` | 37bcc2b |
| | | top `clk_core` 3.083 ns, `clk_bx` 3.043 ns, `clk_scan` 3.401 ns (slow, miss), `clk_ring` 2.959 ns; flat `clk_core` 3.277 ns, `clk_scan` 3.516 ns (slow) | `top_final_18` | 37bcc2b |
| trunk to the partitions' clock pins | 1.2 ns (plan) | `clk_core` 1.292 ns, `clk_scan` 1.310 ns, `clk_bx` 1.337 ns at the latest partition (slow, miss) | `top_final_18` | 37bcc2b |
| `clk_bx` against `clk_core` at crossing flops | within 0.4 ns | partition 0.086 ns; top and flat 0.367 ns (slow) | `pair_final_12`, `top_final_18` | 37bcc2b |
| hold buffers | under 8% partition, 10% top and flat | partition 4,453 um2 (1.14%); top 24,021 um2 (4.64%); flat 41,831 um2 (2.01%) | `pair_final_12`, `top_final_18` | 37bcc2b |
| setup and hold in every mode and corner | no negative slack | partition setup +0.102 ns, hold +0.025 ns | `pair_final_12` | 37bcc2b |
| | | top setup +0.189 ns, hold +0.051 ns | `top_final_18` | 37bcc2b |
| | | flat setup +0.102 ns (func slow), hold +0.048 ns (func fast), one corner a session | `make measure` on `pair_final_12` and `top_final_18` | 37bcc2b |
| static IR drop | 3% per rail (1.5% a level) | both levels pass | `pair_final_12`, `top_final_18` | 37bcc2b |
| DRC and LVS | clean | partition: clean; top: clean, with the partition's cell taken as checked by the partition's own passing run | `pair_final_12`, `top_final_18` | 37bcc2b |
| electrical | kit and SDC limits | met at both levels; the worst top SRAM output 9.08 fF against 64 fF | `pair_final_12`, `top_final_18` | 37bcc2b |
| scan shift, capture and four-state | every chain, no unknown control output | pass at both levels on the final netlists, and each bad case fails | `make checks` on `pair_final_12` and `top_final_18` | 37bcc2b |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 28 of 30 and 17 of 20; top 24 of 30 (miss) and 19 of 20 | `pair_final_12`, `top_final_18` | 37bcc2b |

## Sign-off tool

The project is judged by the machine's `signoff` command (version 1.6d), which the project needs but does not contain: `signoff run signoff/cse_pair.toml` and `signoff run signoff/cse_top.toml`. Only SIGNOFF PASS at both levels, with the project's own scripts passing, is signed off. Open items stand in `signoff/pending` with their figures and causes.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's flow through placement with its floorplan and constraint checks (and the same check on a damaged placement, which must fail), and `signoff run --early` on the placed partition and the synthesized top.

`make signoff` builds both levels from a clean checkout to GDS and views, runs `signoff run` on each level, the project's measurements and their bad cases, and the scan and four-state simulations on the final netlists, and fails unless everything passes with SIGNOFF PASS at both levels. It has not yet run end to end in one go. Its one try, from a fresh clone of dde9f00, was stopped after the partition's sign-off, which failed on the record of figures because that synthesis did not repeat (`pair_clean_01`). The layouts of 37bcc2b were built and signed off stage by stage in the working checkout. From a fresh clone of 475f828, `make signoff-pair` built the same partition byte for byte and gave SIGNOFF PASS with 30 checks, the record of figures among them (`pair_clean_02`); the top's steps were not run from that clone. Release 1.0 waits for SIGNOFF PASS at both levels.

Other targets: `make pair-place` and `make top-place` (through detailed placement), `make pair-probe` (a short global route of the placed partition), `make pair-final-views` and `make top-final` (to GDS), `make pair-final-picture`, `make top-final-picture`, `make checks` (scan shift, scan capture and four-state simulations), `make measure` (utilization, skew, insertion delay, hold-buffer area by class, flat timing and the off-grid pin shapes of the top's GDS on the final layouts), `make measure-views` (the partition's Liberty views against its own timing), and `make views` (`handoff-pair` and `handoff-top`: GDS, LEF, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF per corner and SDC per mode, in build/handoff/ per level; see doc/integration.rst).

Tools: `signoff`, Yosys 0.69 with its built-in `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit at `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `tb/` | self-checking testbenches `cse_pair_tb.sv` and `cse_top_tb.sv` |
| `model/` | reference model of both levels and the generators of the bench's cases |
| `tests/cases/` | bench cases and bad inputs written by the project |
| `tests/proofs/` | SymbiYosys proofs: survivors of the mutant check shown unobservable (each with a planted mutant that must fail), and the row merge of 0486427 against that of f2dbc72 |
| `constraints/` | SDC per level and mode (`func`, `shift`) and the flow's SDC |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | floorplan check, measurement scripts, scan and four-state simulations |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification (`plan.rst`, `interface.rst`, schedules), review table, integration notes |
| `runs/` | table of runs, run records and layout pictures |
