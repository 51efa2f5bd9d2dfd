# Vaal-CSE

Vaal-CSE is the cluster-and-stub engine of the pixel-strip module concentrator, the chip's whole trigger path, in IHP SG13G2 at 120.24 MHz. Four identical partitions (`cse_pair`, placed as `u_pair0` to `u_pair3`) each take one front-end pair's crossing every three core cycles, cluster its pixel runs, correlate the clusters with the strip clusters and keep the four stubs of smallest bend. The top level (`cse_top`) merges the partitions' stubs into 8-crossing frames of 15 stubs, sends them east on a 16-bit port, and holds the register ring.

<img src="runs/cse_top_final.png" alt="cse_top routed" height="480">

The routed top (`top_final_14`, supply straps hidden): the four partitions stand in a column on the west with 20 um channels between them, the two frame-buffer SRAMs at the north-east, and the top's own logic in the strip east of the column. The routed partition is in `runs/cse_pair_final.png` (`pair_final_10`).

## Status

Neither level is signed off, and the block has not been released: release 1.0 needs SIGNOFF PASS at both levels, with nothing open.

The partition (`pair_final_10`, built again by `make` and the same as `pair_final_09` in its layout and views) passes every sign-off check but setup, which misses by 0.371 ns at the slow corner (151 of 5,222 endpoints) on the row merge's one-cycle label merge, from a lane's `segment_word` registers to its entry registers. Hold, slew, capacitance, the kit's DRC deck, LVS, antennas, grid and IR drop are met. Utilization is 56.5% against 52%, because the core is held at the outline of the RTL freeze while the data-side entry select, the SRAM output buffers and the tighter transition limits added cells.

The top (`top_final_14`) passes 26 of the sign-off's checks, among them setup and hold in both modes at every corner (setup +0.365 ns, hold +0.052 ns), slew, capacitance and fanout, antennas, routing, grid, IR drop, crossings, clocks, exceptions, equivalence, the gate-level runs, the bench and coverage. Its LVS is clean but for the partition's cell, which counts as clean only once the partition passes at its own level (`cse_top:levels`). The kit's DRC deck finds one rule broken on its GDS, Metal1 pin shapes off the 5 nm grid, 11,264 markers, every one inside the kit's SRAM cells that the partitions hold, which the partition's own DRC takes as black boxes (`make measure-offgrid` shows that none lies elsewhere). The mutant check catches 24 of 30 against a bar of 26. The fixes that brought it there are in `runs/top_route_14_closure.rst` and `runs/pair_views_10_lockup_borrow.rst`.

The project's own scripts (`make measure` on `pair_final_09`'s database, the same as `pair_final_10`'s, and `top_final_14`) find flat hold met at every corner in both modes and flat setup met but for the partition's own 0.371 ns path, and hold buffers at 1.37% of the partition's cell area, 3.63% of the top's and 1.91% flat. The clock targets still miss: the top's `clk_core` registers spread over 0.621 ns against 0.6 and reach 3.028 ns against 3.0, flat `clk_core` skew is 0.910 ns against 0.8, and `clk_bx` against `clk_core` at the top's crossing flops differs by 0.521 ns against 0.4. Every open item stands in `signoff/pending` with its figure and cause. The hand-off views of both layouts (`make views`) were written and their SPEF files equal the sign-off's at every corner; the partition's Liberty views still read its inputs up to 0.185 ns better than its own timing, because `write_timing_model` leaves the derates out (`make measure-views`).

`NUM_LABELS` is 24, the value from 24 to 48 whose first synthesis came nearest 17,000 cells (17,213 at 24, 18,746 at 32). A crossing opens at most four clusters, so a lane never holds more than four live labels, and the table's size changes the cell count but not the result (review finding R26). The split path is reached through the `LABEL_LIMIT` register.

## RTL freeze

The RTL is frozen at commit 3db224d. From there an RTL change needs a reason from a report, a review finding or a failing test. Four changes have been made since.

| commit | change | reason |
| --- | --- | --- |
| 77b863a | `strip_store`'s and `pair_capture`'s assertions start after the first reset, outside synthesis | the top's gate-level runs from random starts failed on them |
| 8a21d73 | the row merge's label entries are chosen on the data side, their clock gates open on every merge step | `pair_final_07`: the entry gates' enables, known only at the end of the merge, missed setup against the gates' earlier clock |
| 2faa691 | `stub_merge` and `frame_select` are compare-exchange networks whose exchanges are decided a cycle ahead | `top_route_09`: the slot crossbars did not route in the strip; reviewed as R27 to R33 |
| e343ac5 | the row merge's overlap hits between a step's run and the earlier runs of its word are registered a cycle ahead from `segment_word`, and the step masks them with the taken runs | `pair_final_10`: setup missed by 0.371 ns from `segment_word` through the row and column comparators and the merge to the entry registers |

The function, the stub order, the 15-stub truncation and every latency are unchanged, and the benches pass as they were. The partition now synthesizes to 19,628 logic cells and the top to 20,295 (buffers apart), against the estimates of 17,000 and 12,000. The top's estimate is corrected to the 20,295 cells of the function as built, of which 3,373 are flops.

The partition's outline is 822.72 x 1307.88 um (1.076 mm2, goal at most 1.08 mm2) and the top's die 1474.08 x 5322.24 um (7.85 mm2, `top_route_10`).

## Targets and results

Figures of the final layouts come from the sign-off command's runs or from the project's own scripts (`make measure`) on the final databases with the sign-off extraction. The commit is the one whose files made the run. `pair_final_10` was built by `make` with the flow of 0c4aa0f and the eco and antenna stages of 5460e61, and its layout and views equal those of `pair_final_09` (3961b7d). `top_final_14` was built with the files of 5460e61, on the partition views of `pair_final_09` written with its lockup-latch bound (`pair_views_10`), which equal those of `pair_final_10`. The antenna rounds' exit test changed after both runs from the repair's answer to the check's count, which drops rounds that found no violation and routed nothing.

| target | requirement | measured | run | commit |
| --- | --- | --- | --- | --- |
| partition throughput | one crossing every 3 core cycles | 3.0 cycles, sustained | `pair_final_10` bench | 5460e61 |
| crossings lost | 0 | 0 at both levels | `pair_final_10`, `top_final_14` bench | 5460e61 |
| partition latency | at most 14 core cycles | 14, fixed | `pair_final_10` bench | 5460e61 |
| frame latency | at most 48 core cycles | 48, every frame | `top_final_14` bench | 5460e61 |
| partition size | about 17,000 cells (estimate) | 19,628 logic cells, buffers apart | `pair_final_10` | 5460e61 |
| top size | about 12,000 cells (estimate) | 20,295 logic cells, buffers apart | `top_final_14` | 5460e61 |
| partition utilization | 52% | 56.5% routed (miss) | `pair_final_10` | 5460e61 |
| partition aspect | about 1.6:1, long side north-south | 1.59, core 802.56 x 1285.20 um | `pair_final_10` | 5460e61 |
| top channels | at most 25 um, plain | 20.16 um, no cells or rows | `top_final_14` | 5460e61 |
| skew within a domain | 0.6 ns per level, 0.8 ns flat | partition `clk_core` 0.435 ns with SRAM clock pins (slow) | `pair_final_10` | 5460e61 |
| | | top `clk_core` 0.621 ns, `clk_scan` 0.720 ns (slow, miss); flat `clk_core` 0.910 ns, `clk_scan` 0.822 ns (slow, miss) | `top_final_14` | 5460e61 |
| insertion delay | 3.0 ns per level, 5.1 ns flat | partition 2.233 ns slow (plan's share 2.0 ns) | `pair_final_10` | 5460e61 |
| | | top `clk_core` 3.028 ns, `clk_bx` 3.171 ns, `clk_ring` 3.233 ns, `clk_scan` 3.448 ns (slow, miss); flat `clk_core` 3.330 ns, `clk_scan` 3.554 ns (slow) | `top_final_14` | 5460e61 |
| trunk to the partitions' clock pins | 1.2 ns (plan) | `clk_core` 1.264 ns, `clk_scan` 1.279 ns, `clk_bx` 1.351 ns at the latest partition (slow, miss) | `top_final_14` | 5460e61 |
| `clk_bx` against `clk_core` at crossing flops | within 0.4 ns | partition 0.141 ns, top and flat 0.521 ns (slow, miss) | `pair_final_10`, `top_final_14` | 5460e61 |
| hold buffers | under 8% partition, 10% top and flat | partition 353 cells, 5,579 um2 (1.37%); top 18,554 um2 (3.63%); flat 40,871 um2 (1.91%) | `pair_final_10`, `top_final_14` | 5460e61 |
| setup and hold in every mode and corner | no negative slack | partition setup -0.371 ns (slow, miss), hold met | `pair_final_10` | 5460e61 |
| | | top setup +0.365 ns, hold +0.052 ns | `top_final_14` | 5460e61 |
| | | flat hold met (+0.013 ns, func fast); flat setup met in shift, -0.371 ns in func on the partition's own path | `make measure` | 5460e61 |
| static IR drop | 3% per rail (1.5% a level) | both levels pass | `pair_final_10`, `top_final_14` | 5460e61 |
| DRC and LVS | clean | partition: LVS clean, DRC clean | `pair_final_10` | 5460e61 |
| | | top: LVS clean but for the partition's cell, open until the partition passes; DRC 11,264 markers of the Metal1 pin grid rule, all inside the kit's SRAMs within the partitions, no other rule broken | `top_final_14` | 5460e61 |
| scan shift, capture and four-state | every chain, no unknown control output | pass at both levels on the placed netlists, and each bad case fails | `make checks` on `pair_final_10` and `top_final_14` | 5460e61 |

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
| `constraints/` | SDC per level and mode (`func`, `shift`) and the flow's SDC |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | floorplan check, measurement scripts, scan and four-state simulations |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification (`plan.rst`, `interface.rst`, schedules), review table, integration notes |
| `runs/` | table of runs, run records and layout pictures |
