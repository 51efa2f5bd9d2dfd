# Vaal-CSE

Vaal-CSE is the cluster-and-stub engine of the pixel-strip module concentrator, the chip's whole trigger path, in IHP SG13G2 at 120.24 MHz. Four identical partitions (`cse_pair`, placed as `u_pair0` to `u_pair3`) each take one front-end pair's crossing every three core cycles, cluster its pixel runs, correlate the clusters with the strip clusters and keep the four stubs of smallest bend. The top level (`cse_top`) merges the partitions' stubs into 8-crossing frames of 15 stubs, sends them east on a 16-bit port, and holds the register ring.

<img src="runs/cse_top_final.png" alt="cse_top routed" height="480">

The routed top of release 1.4 (`top_final_27`, supply straps hidden): the four partitions stand in a column on the west with 20 um channels between them, the two frame-buffer SRAMs at the north-east, and the top's own logic in the strip east of the column. The routed partition is in `runs/cse_pair_final.png` (`pair_final_16`).

## Release 1.4

Release 1.4 is commit abb5eed (`runs/release_1_4.rst`). The block is not signed off, because the top's mutant check is open. That row is a `tool:` row: the command decides none of the six survivors, and the project's proofs find each of them unobservable. Everything else passes.

From a fresh clone of that commit, `make signoff` ran once end to end, from 06:09 to 10:57 on 2026-12-27, and rebuilt both levels as `pair_final_16` and `top_final_27`, file for file. It ended with 4 steps passed and 1 failed, the top's sign-off step on that open row.

- The partition gives SIGNOFF PASS with 30 checks, and SIGNOFF PASS again under `signoff run --release`.
- The top gives SIGNOFF OPEN. 30 checks pass, its record of figures among them, and the mutant check (24 of 30 caught against 26) is its only open item, so `--release` gives SIGNOFF FAIL.
- Every figure of the project's measurements passes, the kit's antenna deck on the whole top included, and every bad input is caught. The trunk's four partition pins arrive within 0.048 ns of each other (`clk_bx`, slow) against 0.05 ns.
- The scan and four-state simulations passed on the final netlists of both levels.
- `make views` built the hand-off views of the release in the same clone.

Two flow changes since release 1.3 are in this release, both first built by hand as `top_final_27`:

- After global routing, each of the trunk's twelve branches (split buffer to partition clock pin) gets route guides up to Metal5, along one gcell column on Metal4 and back to its pin. Half of that column's Metal4 is held back from the global route. Left to the router, the branches ran about 660 um on Metal2 at the default width, because a partition's clock pin makes them leaf nets. One of them jogged some thirty times, at 640 ohm against about 340 ohm for the others (`runs/top_grt_28_branches.rst`). The branches now run 652 to 675 um on Metal4.
- The top's diodes beside gate pins near the antenna ratio (3% on standard cells, 15% on SRAM pins) go in at the route stage, in the first route's session (179 diodes on 164 nets). A route in a session of its own takes the trunk up again, because of spacings of its rule that the first route left. In `top_grt_29` the antenna stage's rounds spread the pins to 0.205 ns that way (`runs/top_antenna_27.rst`). The partition's antenna stage, with the same procedures, gives `pair_final_16`'s database file again.

Both changes were reviewed by a reviewer who had no part in them (findings C27 to C39 in `doc/design_review.rst`). The serious finding C27 stands: the trunk stays as routed only while no later stage routes in a session of its own. In this release neither the eco nor the antenna stage routed.

Releases 1.3 (9a80fbb), 1.2 (082db8d), 1.1 (ce1b205) and 1.0 (046ef9f) are recorded in `runs/release_1_3.rst` to `runs/release_1_0.rst`.

Since the release:

- `make measure` judges the four partition pins of each clock within 0.05 ns at every corner and mode. Before, the clock script printed them and judged nothing. On release 1.4's layout every clock passes, the closest being `clk_bx` at 0.048 ns (slow). On release 1.3's figures `clk_bx` would fail at 0.057 ns (slow) and 0.051 ns (typical). Its bad case, three delay cells ahead of `u_pair0`'s `clk_core` pin, is caught.
- Two route trials drew every north-south trunk net in a column of its clock (`top_grt_30`, `top_grt_31`, `runs/top_grt_31_trunk_columns.rst`). They show why the north half of `clk_core` and `clk_bx` comes 0.03 to 0.05 ns late. Where two trunk nets share rows in one column, the router swaps their tracks about every 50 um, and each swap adds two vias of 20 ohm a cut. With two columns for each clock, the worst spread fell to 0.042 ns, but `clk_scan` spread to 0.038 ns and setup fell by 0.087 ns, so the flow was not changed.

## Status

The figures here are of release 1.4 (`pair_final_16` and `top_final_27`) unless a row names another run.

Closed: the partition's sign-off; every sign-off check of the top but its mutants; the top's clock skew, insertion delay and clock transition in every clock, mode and corner (no clock-tree pin over 0.22 ns, the worst 0.211 ns); the trunk's four partition pins within 0.05 ns for every clock at every corner; flat skew in every domain, mode and corner (`clk_core` 0.571 ns, `clk_scan` 0.635 ns, slow); flat setup and hold in both modes at every corner (setup +0.162 ns, hold +0.015 ns); the hold-buffer budget at each level and flat; `clk_bx` against `clk_core` at the crossing flops (top 0.122 ns, flat 0.135 ns, slow); partition utilization; the partition's views against its own timing; scan shift, capture and four-state; the kit's antenna deck on both levels.

Open, with its figure and cause in `signoff/pending`:

| item | figure | limit |
| --- | --- | --- |
| top mutants | 24 of 30 caught, with six survivors that the command leaves undecided and the project's proofs find unobservable (a `tool:` row) | 26 of 30 |

Weaknesses that meet their limits: `clk_bx`'s trunk pins have 0.002 ns to spare at the slow corner (review finding C29). The trunk's latest pin (0.912 ns, `clk_core`) and the partition's `clk_scan` tree (2.359 ns) are over their shares of the plan's insertion split (0.9 ns and 2.3 ns), while the flat sinks that the split protects stop at 3.047 ns and 3.140 ns, inside the 3.2 ns window (doc/plan.rst). Top hold at the fast corner is +0.015 ns. A later route of the top in a session of its own would take the trunk up again (C27), which `make measure` would now show.

The partition (`pair_final_16`) passes sign-off: `signoff run signoff/cse_pair.toml` gives SIGNOFF PASS with 30 checks, setup +0.162 ns and hold +0.054 ns. Its cells fill 53.20% of the core less the macros and their halos (53.17% at `pair_final_15`), with the core held at the outline of the RTL freeze.

The top (`top_final_27`, built on `pair_final_16`'s views) passes 30 of the sign-off's checks in the release run: setup +0.334 ns and hold +0.015 ns in both modes at every corner, the electrical limits with the clock transition held to 0.22 ns at every clock pin, the kit's DRC deck and LVS with the partition's cell taken from the partition's own passing run, levels and antennas as the sign-off reads them through the partition's LEF, and the record of figures, which had been renewed on this build. Its mutant check is open at 24 of 30 against 26. The command decides none of the six survivors, and each has a passing project proof:

| survivor | mutant | proof tasks | assumed | result |
| --- | --- | --- | --- | --- |
| 3 | `u_select` `ahead[35]` stuck at 1 in `!at_least[x+1]` | `frame_select.sby` `split_stuck` (k-induction, depth 3) and `merge_hold` for the input timing it assumes | keys in order with empty slots last (checked by the bench, no proof), one `stub_stage` pulse a `clk_bx` crossing, clock gates taken as register enables | pass, 114 s and 1.6 s |
| 16 | `u_pair0` lane 0 segment SRAM's `A_REN` inverted | `row_merge.sby` `segment_read` (k-induction, depth 4, the kit's SRAM model, lane 0 alone) | crossings at least three core cycles apart | pass, 294 s |
| 18 | `u_pair2` `capture_word[76]` stuck at 0 at the strip SRAM's `A_DIN` (width bit 0 of strip cluster 1) | `correlator.sby` `strip_width` (k-induction, depth 5, every width bit of the strip word free) | `cluster_tag` at 0 during reset | pass, 0.7 s |
| 23 | `u_pair1` `window_column` without reset | `correlator.sby` `window_column` (k-induction, depth 5) | `cluster_tag` at 0 during reset | pass, 0.8 s |
| 25 | `u_pair3` `window_strobe` stuck at 1 | `correlator.sby` `window_strobe` (every output but `candidate_strobe`) and `stub_strobe.sby` (a stub's valid bit only with `stub_strobe`, PDR) | `cluster_tag` at 0 during reset, `cluster_valid` at 0 without `cluster_strobe`, and the strobe read by `stub_builder` only into `stub_strobe` and by `stub_merge` only with a stub's valid bit (from the RTL, not proved) | pass, 0.8 s and 8.1 s |
| 31 | `u_pair1` lane 1 `last_opened` bit 1 stuck at 1 | `row_merge.sby` `last_opened` (k-induction, depth 1, boxes of valid clusters), then `correlator.sby` `invalid_box` and `builder.sby` (PDR) for the boxes of invalid clusters | crossings at least three core cycles apart, segment SRAM read data free and equal in both copies, `cluster_tag` at 0 during reset | pass, 121 s, 130 s and 135 s |

Each task ran alone with yices or ABC's PDR on this machine, on the files of the commit that adds this table. The planted mutants that must fail do so: `split_inverted` (7.1 s) and `merge_ungated` (1.9 s) for `frame_select.sby`, whose cover `split_reached` reaches the mutated split (2.4 s), and `segment_unread` (2.5 s), `last_opened_broken` (34 s) and `last_opened_invalid_box` (833 s, at step 16) for `row_merge.sby`. The correlator, stub-strobe and builder proofs have no planted mutant. Crossings are at least three core cycles apart while `clk_bx` runs at a third of `clk_core`, as it does outside scan, and the row merge's output select gives `cluster_valid` only with `cluster_strobe`.

The project's own scripts (`make measure` in the release clone, on `pair_final_16` and `top_final_27`) find flat setup and hold met in both modes at every corner (setup +0.162 ns, hold +0.015 ns), and hold buffers at 1.45% of the partition's cell area, 2.21% of the top's and 1.65% flat. The scan shift, capture and four-state simulations (`make checks`) passed on the release's final netlists, and each of their bad cases failed.

The partition's Liberty views now carry the SDC's derates in their setup and hold arcs and start from the SDC driver's transition at every input, and `make measure-views` finds them within 0.018 ns of the partition's own timing at every corner (doc/integration.rst). These figures are of `pair_final_13`'s views, on which release 1.1's top was built. On `pair_final_15`'s views, which `top_final_24` is built on, `make measure-views` passes at every corner with the views at most 0.021 ns optimistic (hold, slow corner).

`NUM_LABELS` is 24, the value from 24 to 48 whose first synthesis came nearest 17,000 cells (17,213 at 24, 18,746 at 32). A crossing opens at most four clusters, so a lane never holds more than four live labels, and the table's size changes the cell count but not the result (review finding R26). The split path is reached through the `LABEL_LIMIT` register.

## Targets and results

Figures of the final layouts come from the sign-off command's runs or from the project's own scripts (`make measure`) on the final databases with the sign-off extraction. The commit is the one whose files made the run. `pair_final_12` and `top_final_18` were built by `make` with the files of 37bcc2b, the top on the views of `pair_final_12`, and the release clone of 046ef9f rebuilt both byte for byte (`release_1_0`). `top_final_19` is `top_final_18` with the antenna stage of 16301e2, which gives diodes to 438 nets into the partitions. `pair_final_13` was built by `make` with the files of 867cf3e, and `top_final_21` with those of bc3af65 on `pair_final_13`'s views. The release clone of ce1b205 rebuilt both file for file (`release_1_1`). `pair_final_15` and `top_final_24` were built by `make` in a working checkout with the files of b1d41c6, the top on `pair_final_15`'s views, and the release clone of 082db8d rebuilt both file for file (`release_1_2`). `pair_final_16` and `top_final_26` were built in a fresh clone of af76725 with the top's antenna stage of 553cceb, and the release clone of 9a80fbb rebuilt both file for file (`release_1_3`). `top_final_27` was built by hand at four threads on `pair_final_16`'s views, from `top_grt_29`'s global route with the scripts of 40bcfed, and the release clone of abb5eed rebuilt both levels as `pair_final_16` and `top_final_27` file for file at the flow's six threads (`release_1_4`). Rows that name release 1.4's runs give its figures, and the others those of the run that they name.

| target | requirement | measured | run | commit |
| --- | --- | --- | --- | --- |
| partition throughput | one crossing every 3 core cycles | 3.0 cycles, sustained | `pair_final_13` bench | 867cf3e |
| crossings lost | 0 | 0 at both levels | `pair_final_13`, `top_final_21` bench | 867cf3e, bc3af65 |
| partition latency | at most 14 core cycles | 14, fixed | `pair_final_13` bench | 867cf3e |
| frame latency | at most 48 core cycles | 48, every frame | `top_final_21` bench | bc3af65 |
| partition size | about 17,000 cells (estimate) | 19,766 logic cells, buffers apart | `pair_final_13` | 867cf3e |
| top size | about 12,000 cells (estimate) | 20,295 logic cells, buffers apart | `top_final_19` | 16301e2 |
| partition utilization | 52% | 53.17% routed, within the tolerance of 2 points (54.26% in `pair_final_12`) | `pair_final_15` | b1d41c6 |
| partition aspect | about 1.6:1, long side north-south | 1.59, core 802.56 x 1285.20 um | `pair_final_13` | 867cf3e |
| top channels | at most 25 um, plain | 20.16 um, no cells or rows | `top_final_19` | 16301e2 |
| skew within a domain | 0.6 ns per level, 0.8 ns flat | partition `clk_core` 0.493 ns with SRAM clock pins (slow) | `pair_final_15` | b1d41c6 |
| | | top `clk_core` 0.402 ns, `clk_scan` 0.402 ns (slow); flat `clk_core` 0.571 ns, `clk_scan` 0.635 ns (slow; 0.802 ns at release 1.1) | `top_final_27` (`release_1_4`) | abb5eed |
| insertion delay | 3.0 ns per level, 5.1 ns flat | partition `clk_core` 2.220 ns, `clk_scan` 2.358 ns (slow; plan's share 2.3 ns, re-derived) | `pair_final_15` | b1d41c6 |
| | | top `clk_core` 2.869 ns, `clk_bx` 2.729 ns, `clk_scan` 2.895 ns, `clk_ring` 2.712 ns; flat `clk_core` 3.047 ns, `clk_scan` 3.140 ns (slow) | `top_final_27` (`release_1_4`) | abb5eed |
| trunk to the partitions' clock pins | 0.9 ns (plan, re-derived), the four pins within 0.05 ns | latest `clk_core` 0.912 ns, `clk_bx` 0.901 ns, `clk_scan` 0.891 ns (slow, late arrivals, over the plan's share); pins within 0.039 ns for `clk_core`, 0.048 ns for `clk_bx` and 0.022 ns for `clk_scan` (slow), the widest at each corner 0.048, 0.042 and 0.035 ns | `top_final_27` (`release_1_4`) | abb5eed |
| `clk_bx` against `clk_core` at crossing flops | within 0.4 ns | partition 0.120 ns; top 0.122 ns, flat 0.135 ns (slow) | `pair_final_16`, `top_final_27` (`release_1_4`) | abb5eed |
| hold buffers | under 8% partition, 10% top and flat | partition 5,581 um2 (1.45%); top 12,431 um2 (2.21%); flat 1.65% | `pair_final_16`, `top_final_27` (`release_1_4`) | abb5eed |
| setup and hold in every mode and corner | no negative slack | partition setup +0.148 ns, hold +0.054 ns | `pair_final_15` | b1d41c6 |
| | | top setup +0.334 ns, hold +0.015 ns | `top_final_27` (`release_1_4`) | abb5eed |
| | | flat setup +0.162 ns (func slow), hold +0.015 ns (func fast), one corner a session | `make measure` on `pair_final_16` and `top_final_27` (`release_1_4`) | abb5eed |
| static IR drop | 3% per rail (1.5% a level) | both levels pass | `pair_final_15`, `top_final_24` | b1d41c6 |
| DRC and LVS | clean | partition: clean; top: clean, with the partition's cell taken as checked by the partition's own passing run | `pair_final_15`, `top_final_24` | b1d41c6 |
| electrical | kit and SDC limits, clock transition 0.22 ns | sign-off's check met at both levels; no clock-tree pin of the top over 0.22 ns, the worst 0.211 ns at `u_pair0/clk_scan` (5 pins, worst 0.270 ns, at release 1.2) | `pair_final_16`, `top_final_27` (`release_1_4`) | abb5eed |
| scan shift, capture and four-state | every chain, no unknown control output | pass at both levels on the final netlists, and each bad case fails | `make checks` in `release_1_2` | 082db8d |
| antennas | the kit's rule, ratio 200 | OpenROAD's and sign-off's checks clean at both levels, sign-off reading the partition's LEF areas; the kit's deck with diodes on each step's layers finds two top nets over the ratio, 200.27 and 200.32 (miss), and none inside the partition (six nets at 200.1 to 206.8 at release 1.2); every partition input that reaches a gate has a diode within 14.1 um of its pin (`make measure-pin-antenna`) | `top_final_26` (`release_1_3`), `make measure-antenna`; `pair_final_16` | 9a80fbb |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 28 of 30 and 17 of 20; top 24 of 30 (miss, `tool:`) and 19 of 20 | release 1.4 | abb5eed |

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

## Sign-off tool

The project is judged by the machine's `signoff` command (version 1.6d), which the project needs but does not contain: `signoff run signoff/cse_pair.toml` and `signoff run signoff/cse_top.toml`. Only SIGNOFF PASS at both levels, with the project's own scripts passing, is signed off. Open items stand in `signoff/pending` with their figures and causes.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's flow through placement with its floorplan and constraint checks (and the same check on a damaged placement, which must fail), and `signoff run --early` on the placed partition and the synthesized top.

`make signoff` builds both levels from a clean checkout to GDS and views, runs `signoff run` on each level, the project's measurements and their bad cases, and the scan and four-state simulations on the final netlists, and fails unless everything passes with SIGNOFF PASS at both levels. For release 1.4 it ran end to end from a fresh clone of abb5eed in 4 h 48 min on this machine, with a route trial sharing the cores (`runs/release_1_4.rst`), and failed only on the top's mutant check, as `signoff/pending` expects. The flow repeats exactly at the pinned thread counts, so that run rebuilt the recorded layouts byte for byte. `make measure` runs the kit's antenna deck on the top's GDS (about 15 minutes), and its bad case runs it once more with every diode drawn empty.

Other targets: `make pair-place` and `make top-place` (through detailed placement), `make pair-probe` (a short global route of the placed partition), `make pair-final-views` and `make top-final` (to GDS), `make pair-final-picture`, `make top-final-picture`, `make checks` (scan shift, scan capture and four-state simulations), `make measure` (utilization, skew, insertion delay, the trunk's partition pins, hold-buffer area by class, flat timing, the off-grid pin shapes of the top's GDS and its antenna ratios on the final layouts, the partition's cell area by class and its LEF's antenna areas), `make measure-pair` (the partition's own part of these), `make measure-views` (the partition's Liberty views against its own timing), and `make views` (`handoff-pair` and `handoff-top`: GDS, LEF, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF per corner and SDC per mode, in build/handoff/ per level; see doc/integration.rst).

Tools: `signoff`, Yosys 0.69 with its built-in `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit at `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `tb/` | self-checking testbenches `cse_pair_tb.sv` and `cse_top_tb.sv` |
| `model/` | reference model of both levels and the generators of the bench's cases |
| `tests/cases/` | bench cases and bad inputs written by the project |
| `tests/proofs/` | SymbiYosys proofs: survivors of the mutant check shown unobservable (the frame-select and row-merge ones with planted mutants that must fail), and the row merge of 0486427 against that of f2dbc72 |
| `constraints/` | SDC per level and mode (`func`, `shift`) and the flow's SDC |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | floorplan check, measurement scripts, scan and four-state simulations |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification (`plan.rst`, `interface.rst`, schedules), review table, integration notes |
| `runs/` | table of runs, run records and layout pictures |
