# Vaal-CSE

Vaal-CSE is the cluster-and-stub engine of the pixel-strip module concentrator, the chip's whole trigger path, in IHP SG13G2 at 120.24 MHz. Four identical partitions (`cse_pair`, placed as `u_pair0` to `u_pair3`) each take one front-end pair's crossing every three core cycles, cluster its pixel runs, correlate the clusters with the strip clusters and keep the four stubs of smallest bend. The top level (`cse_top`) merges the partitions' stubs into 8-crossing frames of 15 stubs, sends them east on a 16-bit port, and holds the register ring.

<img src="runs/cse_top_final.png" alt="cse_top routed" height="480">

The routed top (`top_final_16`, supply straps hidden): the four partitions stand in a column on the west with 20 um channels between them, the two frame-buffer SRAMs at the north-east, and the top's own logic in the strip east of the column. The routed partition is in `runs/cse_pair_final.png` (`pair_final_11`).

## Status

The partition is signed off, and the top is not: release 1.0 needs SIGNOFF PASS at both levels, with nothing open.

The partition (`pair_final_11`) passes sign-off: `signoff run signoff/cse_pair.toml` gives SIGNOFF PASS with 29 checks, setup +0.079 ns and hold +0.030 ns. Its row merge registers the overlap compare of each merge step a cycle ahead from `segment_word`, which took the row and column comparators off the one-cycle path that missed setup by 0.371 ns in `pair_final_10` (`runs/pair_final_11_merge.rst`). Utilization is 54.24% against 52% and the project's tolerance of 2 points, because the core is held at the outline of the RTL freeze.

The top (`top_final_16`, built by `make` on the partition's views) passes 28 of the sign-off's checks: setup +0.249 ns and hold +0.051 ns in both modes at every corner, the kit's DRC deck and LVS with the partition's cell taken from the partition's own passing run, levels, antennas, routing, grid, IR drop, crossings, clocks, exceptions, equivalence, the gate-level runs, the bench and coverage. Two items stay open in `signoff/pending`. The mutant check catches 24 of 30 against a bar of 26, and the pending row lists for each survivor the proof or trace that finds no change at the top's ports (one of them checked only to a depth of 20 cycles). One frame-buffer SRAM output drives 66.02 fF against its limit of 64 fF, because the top's flow leaves its SRAM outputs to `repair_design`, which put the net's buffer about 250 um from the pin. Its clock delay chains are now legalized in every round of the balance, which took `clk_ring`'s registers under the 3.0 ns limit (`runs/top_final_16_delay_chains.rst`).

The project's own scripts (`make measure` on both final layouts) find flat setup and hold met in both modes at every corner (setup +0.079 ns, hold +0.036 ns), and hold buffers at 1.14% of the partition's cell area, 4.66% of the top's and 2.01% flat. The partition meets every clock target. The top's clock targets still miss by small margins: `clk_core` registers spread over 0.649 ns against 0.6 and reach 3.051 ns against 3.0, `clk_bx` reaches 3.059 ns, flat `clk_core` skew is 0.856 ns against 0.8, `clk_bx` against `clk_core` at the top's crossing flops differs by 0.423 ns against 0.4, and the trunk reaches the latest partition at 1.287 ns against the plan's 1.2. `make checks` (scan shift, capture and four-state) passes on both placed netlists. The hand-off views of both layouts were written by `make views`, and the partition's Liberty views still read its inputs up to 0.205 ns better than its own timing, because `write_timing_model` leaves the derates out (`make measure-views`).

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

Figures of the final layouts come from the sign-off command's runs or from the project's own scripts (`make measure`) on the final databases with the sign-off extraction. The commit is the one whose files made the run. `pair_final_11` was built by `make` with the files of 0486427, and `top_final_16` by `make` with those of 743fe19, on the views of `pair_final_11`.

| target | requirement | measured | run | commit |
| --- | --- | --- | --- | --- |
| partition throughput | one crossing every 3 core cycles | 3.0 cycles, sustained | `pair_final_11` bench | 0486427 |
| crossings lost | 0 | 0 at both levels | `pair_final_11`, `top_final_16` bench | 743fe19 |
| partition latency | at most 14 core cycles | 14, fixed | `pair_final_11` bench | 0486427 |
| frame latency | at most 48 core cycles | 48, every frame | `top_final_16` bench | 743fe19 |
| partition size | about 17,000 cells (estimate) | 19,766 logic cells, buffers apart | `pair_final_11` | 0486427 |
| top size | about 12,000 cells (estimate) | 20,295 logic cells, buffers apart | `top_final_16` | 743fe19 |
| partition utilization | 52% | 54.24% routed, against a tolerance of 2 points (miss) | `pair_final_11` | 0486427 |
| partition aspect | about 1.6:1, long side north-south | 1.59, core 802.56 x 1285.20 um | `pair_final_11` | 0486427 |
| top channels | at most 25 um, plain | 20.16 um, no cells or rows | `top_final_16` | 743fe19 |
| skew within a domain | 0.6 ns per level, 0.8 ns flat | partition `clk_core` 0.422 ns with SRAM clock pins (slow) | `pair_final_11` | 0486427 |
| | | top `clk_core` 0.649 ns, `clk_scan` 0.649 ns (slow, miss); flat `clk_core` 0.856 ns (slow, miss), `clk_scan` 0.787 ns | `top_final_16` | 743fe19 |
| insertion delay | 3.0 ns per level, 5.1 ns flat | partition `clk_core` 2.117 ns, `clk_scan` 2.405 ns (slow; plan's share 2.0 ns) | `pair_final_11` | 0486427 |
| | | top `clk_core` 3.051 ns, `clk_bx` 3.059 ns, `clk_scan` 3.373 ns (slow, miss), `clk_ring` 2.948 ns; flat `clk_core` 3.267 ns, `clk_scan` 3.517 ns (slow) | `top_final_16` | 743fe19 |
| trunk to the partitions' clock pins | 1.2 ns (plan) | `clk_core` 1.287 ns, `clk_scan` 1.308 ns, `clk_bx` 1.332 ns at the latest partition (slow, miss) | `top_final_16` | 743fe19 |
| `clk_bx` against `clk_core` at crossing flops | within 0.4 ns | partition 0.086 ns; top and flat 0.423 ns (slow, miss) | `pair_final_11`, `top_final_16` | 743fe19 |
| hold buffers | under 8% partition, 10% top and flat | partition 4,453 um2 (1.14%); top 24,117 um2 (4.66%); flat 41,927 um2 (2.01%) | `pair_final_11`, `top_final_16` | 743fe19 |
| setup and hold in every mode and corner | no negative slack | partition setup +0.079 ns, hold +0.030 ns | `pair_final_11` | 0486427 |
| | | top setup +0.249 ns, hold +0.051 ns | `top_final_16` | 743fe19 |
| | | flat setup +0.079 ns (func slow), hold +0.036 ns (shift fast) | `make measure` | 743fe19 |
| static IR drop | 3% per rail (1.5% a level) | both levels pass | `pair_final_11`, `top_final_16` | 743fe19 |
| DRC and LVS | clean | partition: clean; top: clean, with the partition's cell taken as checked by the partition's own passing run | `pair_final_11`, `top_final_16` | 743fe19 |
| electrical | kit and SDC limits | partition: met; top: one frame-buffer SRAM output at 66.02 fF against 64 fF (miss) | `pair_final_11`, `top_final_16` | 743fe19 |
| scan shift, capture and four-state | every chain, no unknown control output | pass at both levels on the placed netlists, and each bad case fails | `make checks` on `pair_final_11` and `top_final_16` | 743fe19 |

## Sign-off tool

The project is judged by the machine's `signoff` command (version 1.6d), which the project needs but does not contain: `signoff run signoff/cse_pair.toml` and `signoff run signoff/cse_top.toml`. Only SIGNOFF PASS at both levels, with the project's own scripts passing, is signed off. Open items stand in `signoff/pending` with their figures and causes.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's flow through placement with its floorplan and constraint checks (and the same check on a damaged placement, which must fail), and `signoff run --early` on the placed partition and the synthesized top.

`make signoff` builds both levels from a clean checkout to GDS and views, runs `signoff run` on each level, the project's measurements and their bad cases, and the scan and four-state simulations on the final netlists, and fails unless everything passes with SIGNOFF PASS at both levels. It has not yet been run end to end in one go; its parts were run as stages. Release 1.0 waits for SIGNOFF PASS at both levels.

Other targets: `make pair-place` and `make top-place` (through detailed placement), `make pair-probe` (a short global route of the placed partition), `make pair-final-views` and `make top-final` (to GDS), `make pair-final-picture`, `make top-final-picture`, `make checks` (scan shift, scan capture and four-state simulations), `make measure` (utilization, skew, insertion delay, hold-buffer area by class, flat timing and the off-grid pin shapes of the top's GDS on the final layouts), `make measure-views` (the partition's Liberty views against its own timing), and `make views` (`handoff-pair` and `handoff-top`: GDS, LEF, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF per corner and SDC per mode, in build/handoff/ per level; see doc/integration.rst).

Tools: `signoff`, Yosys 0.69 with its built-in `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit at `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `tb/` | self-checking testbenches `cse_pair_tb.sv` and `cse_top_tb.sv` |
| `model/` | reference model of both levels and the generators of the bench's cases |
| `tests/cases/` | bench cases and bad inputs written by the project |
| `tests/proofs/` | SymbiYosys proofs: survivors of the mutant check shown unobservable, and the row merge of 0486427 against that of f2dbc72 |
| `constraints/` | SDC per level and mode (`func`, `shift`) and the flow's SDC |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | floorplan check, measurement scripts, scan and four-state simulations |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification (`plan.rst`, `interface.rst`, schedules), review table, integration notes |
| `runs/` | table of runs, run records and layout pictures |
