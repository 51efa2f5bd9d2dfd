# Vaal-CSE

Vaal-CSE is the cluster-and-stub engine of the pixel-strip module concentrator, the chip's whole trigger path, in IHP SG13G2 at 120.24 MHz. Four identical partitions (`cse_pair`, placed as `u_pair0` to `u_pair3`) each take one front-end pair's crossing every three core cycles, cluster its pixel runs, correlate the clusters with the strip clusters and keep the four stubs of smallest bend. The top level (`cse_top`) merges the partitions' stubs into 8-crossing frames of 15 stubs, sends them east on a 16-bit port, and holds the register ring.

<img src="runs/cse_top_final.png" alt="cse_top routed" height="480">

The routed top (`top_final_30`, supply straps hidden): the four partitions stand in a column on the west with 20 um channels between them, the two frame-buffer SRAMs at the north-east, and the top's own logic in the strip east of the column. The routed partition is in `runs/cse_pair_final.png` (`pair_final_19`).

## Current layout

The RTL was repaired at five faults and one check that could not fail (7feed7e and ca69ce5, `runs/final_17_28_rtl_repairs.rst`), and both levels were laid out again from it by `make` in a fresh clone: `pair_final_17` and `top_final_28`, on the layout inputs of ca69ce5.

- A write to `LABEL_LIMIT` or to a window now reaches a crossing whole or not at all. Each lane of the row merge takes the limit once for its crossing, and the correlator takes each window's offset and width from the same cycle.
- A ring reset just after a request is passed no longer drops the access. `ring_req` clears at the next ring edge, and at once only while the core domain is in reset too, as at power-up.
- The answer registers of the ring controller, which have no reset, load only from values that change at `clk_core` edges. The core side resets from a synchronized copy of `rst_core_n`, an answer stored in the two edges before that copy shows the reset becomes status 2, and the acknowledge rises three edges after each answer.
- Every functional assertion is off from the rise of `scan_mode` until its domain's next reset, and `a_load_once` now fails on a crossing loaded twice, not at all, or at the `clk_core` edge that coincides with its launch.

Each mend has a bench run that fails without it: `label_limit_race`, `window_race` and `scan_session` at the partition, `ring_reset_pass`, `core_reset_answer` and `scan_session` at the top, and `make capture-bad` for `a_load_once`.

On that layout flat timing missed setup by 0.028 ns and hold by 0.008 ns, and both causes were mended in the flow (`runs/final_18_29_flat_closure.rst`). `pair_final_18` is `pair_final_17`'s route with the new eco, and `top_final_29` is the top built again from its clock tree on `pair_final_18`'s views, both by `make` in a clone that kept the unchanged stages' outputs.

- The partition's eco gives every `clk_bx` to `clk_core` path with less than 0.15 ns of hold slack a delay cell ahead of its flop, for the difference between the two clocks at the partition's pins that the top's trunk makes (0.082 ns at `u_pair1`, fast corner). Two crossing flops got one.
- The top's global route drives each partition input on a north or south edge whose driver lies over 50 um away from an `sg13g2_buf_8` beside that driver. `u_pair3`'s `scan_in` pins face the die edge, with no row beside them, and a weak driver 406 um away had given `scan_in[7]` a 0.70 ns edge. The partition's view, timed from a sharp edge, read that path 0.4 ns better than flat timing did.
- The top's global route repairs hold to 0.08 ns. The first route on the new views (`top_route_29`) missed hold by 0.0004 ns at a frame buffer's data pin, which the eco could not repair without routing again.
- Flat timing sets the partition's multicycle paths on every instance.

Both levels now meet setup and hold at every corner in both modes, alone and flat. The partition gives SIGNOFF PASS. The top's sign-off is open only on its mutant row, a `tool:` row with the same six survivors, whose project proofs pass, and every other check passes, `crossings` among them. On `top_final_29` the trunk's `clk_core` pins missed by 0.001 ns at the slow corner; on `top_final_30` they are 0.022 ns apart.

Release 1.5 (138a499, `runs/release_1_5.rst`) rebuilt `pair_final_19` and `top_final_30` file for file from a clean checkout, with the partition signed off and the top open on its mutant row alone. Release 1.4 (abb5eed), the layout of the RTL before these repairs, and releases 1.3 (9a80fbb), 1.2 (082db8d), 1.1 (ce1b205) and 1.0 (046ef9f) are recorded in `runs/release_1_4.rst` to `runs/release_1_0.rst`. The trunk trials after release 1.4 (`top_grt_30`, `top_grt_31`) are in `runs/top_grt_31_trunk_columns.rst`; their patch, which is in no build, applies to the flow scripts of abb5eed and of this commit alike.

The chip may bring `clk_bx` and `clk_core` to their ports up to 0.1 ns apart, either way (doc/integration.rst). Both levels' `func` SDC now time every check between the two clocks with that difference, the top's global route and both levels' eco repair with it, and flat timing judges it at every corner (`runs/final_19_30_port_allowance.rst`). `pair_final_19` (the partition from its eco, 82e62ba) and `top_final_30` (the top from synthesis on its views) were built by `make` in a fresh clone. The partition gives SIGNOFF PASS (setup +0.011 ns, hold +0.014 ns), the top SIGNOFF OPEN on its `tool:` mutant row alone (setup +0.331 ns, hold +0.006 ns), and `make measure` passes every figure: flat setup +0.011 ns and hold +0.006 ns, flat hold from `clk_bx` to `clk_core` +0.069 ns and back +0.501 ns (fast, with the allowance), the trunk's `clk_core` pins 0.022 ns apart (slow). The flat measurement fails on `top_final_29` (-0.0075 ns), rebuilt from 8279111. `make measure-views` passes on `pair_final_19`'s views (at most 0.029 ns optimistic, hold, slow). On these layouts `make measure-bad` caught all 11 of its bad inputs, and `make views` wrote both hand-off folders.

## Status

The figures here are of `pair_final_19` and `top_final_30` unless a row names another run.

Closed: the partition's sign-off; every sign-off check of the top but its mutants; setup and hold in both modes at every corner, per level and flat (flat setup +0.011 ns, hold +0.006 ns), with the ports' 0.1 ns between `clk_bx` and `clk_core`; the top's clock skew, insertion delay and clock transition in every clock, mode and corner (no clock-tree pin over 0.22 ns, the worst 0.213 ns); flat skew in every domain, mode and corner (`clk_core` 0.611 ns, `clk_scan` 0.696 ns, slow); the trunk's partition pins within 0.05 ns; `clk_bx` against `clk_core` at the crossing flops (top and flat 0.143 ns, partition 0.118 ns, slow); the hold-buffer budget at each level and flat (1.21%, 3.73% and 1.88%); scan shift, capture and four-state on both final netlists; the kit's antenna deck on the whole top; every bad input of the project's checks.

Open:

| item | figure | limit | where |
| --- | --- | --- | --- |
| top mutants | 24 of 30 caught, with six survivors that the command leaves undecided and the project's proofs find unobservable (a `tool:` row) | 26 of 30 | `signoff/pending` |

Weaknesses, within every limit that the project checks:

- The eco stage does not stop when a crossing stays under its 0.15 ns margin (C42). The top's eco cannot make a full repair: `repair_design` stops on the route stage's diode nets, and a route in its own session would take the trunk up again (C47, C27). The top's routed hold is +0.006 ns (`top_final_30`). The partition's scan input into `source_word[108]` keeps +0.030 ns of hold against the eco's 0.15 ns margin (flat +0.501 ns).
- The partition's views are timed from the SDC driver's sharp edge at every input, and the configuration bus's partition inputs see edges over 1 ns, where the views read the partition's setup optimistically (C43). Those paths have a whole extra core period.
- The partition's setup (+0.011 ns) and hold (+0.014 ns) margins at sign-off are thin, and nothing in the flow was tuned for the repaired netlist. The top's insertion delay is 2.946 ns for `clk_core` and 2.977 ns for `clk_scan` (slow) against 3.0 ns. The flat `clk_scan` sinks reach 3.225 ns (slow), outside the plan's 3.2 ns window, which is reported and not judged. The partition's `clk_scan` tree and the trunk's latest pin are reported against the plan's insertion split (doc/plan.rst) and not judged.
- The proof `touch_ahead` in `tests/proofs/row_merge.sby` compares the row merge with that of f2dbc72, which reads `LABEL_LIMIT` live in each step, and its induction does not close on the repaired RTL (a listed miss: it stands for 0486427 only).
- The assertions stay off after a scan session until a reset outside scan. Both benches fail a run that ends with a domain's assertions off (`make scan-reset-bad` is its bad case), except the top's `scan_hold`, which keeps `rst_bx_n` high across its scan window on purpose: there the partitions' capture assertions are off from 989.6 ns to the end of the run, and the bench prints it.

The partition (`pair_final_19`) passes sign-off: `signoff run signoff/cse_pair.toml` gives SIGNOFF PASS with 29 checks, setup +0.011 ns and hold +0.014 ns, and the run renewed the record. Its cells fill 53.93% of the core less the macros and their halos, within 52% and its 2 points.

The top (`top_final_30`, built on `pair_final_19`'s views) passes every sign-off check but its mutants (SIGNOFF OPEN, 29 checks pass, and the run renewed the record): setup +0.331 ns and hold +0.006 ns in both modes at every corner, the electrical limits with no clock-tree pin over 0.22 ns, `crossings` with the entry for the clear path of the ring request, DRC and LVS with the partition's cell taken from the partition's own passing run, and levels and antennas as the sign-off reads them through the partition's LEF. Its mutant check is open at 24 of 30 against 26 (19 of 20 in control logic), with the same six mutants surviving as at release 1.4, numbered 4, 16, 18, 24, 26 and 31, and the same result when the check ran again on its own with signoff 1.6d. The command decides none of them, and each has a passing project proof on the repaired RTL:

| survivor | mutant | proof tasks | assumed | result |
| --- | --- | --- | --- | --- |
| 4 | `u_select` `ahead[35]` stuck at 1 in `!at_least[x+1]` | `frame_select.sby` `split_stuck` (k-induction, depth 3) and `merge_hold` for the input timing it assumes | keys in order with empty slots last (checked by the bench, no proof), one `stub_stage` pulse a `clk_bx` crossing, clock gates taken as register enables | pass, 277 s and 5 s |
| 16 | `u_pair0` lane 0 segment SRAM's `A_REN` inverted | `row_merge.sby` `segment_read` (k-induction, depth 4, the kit's SRAM model, lane 0 alone) | crossings at least three core cycles apart | pass, 716 s |
| 18 | `u_pair2` `capture_word[76]` stuck at 0 at the strip SRAM's `A_DIN` (width bit 0 of strip cluster 1) | `correlator.sby` `strip_width` (k-induction, depth 5, every width bit of the strip word free) | `cluster_tag` at 0 during reset | pass, 2 s |
| 24 | `u_pair1` `window_column` without reset | `correlator.sby` `window_column` (k-induction, depth 5) | `cluster_tag` at 0 during reset | pass, 2 s |
| 26 | `u_pair3` `window_strobe` stuck at 1 | `correlator.sby` `window_strobe` (every output but `candidate_strobe`) and `stub_strobe.sby` (a stub's valid bit only with `stub_strobe`, PDR) | `cluster_tag` at 0 during reset, `cluster_valid` at 0 without `cluster_strobe`, and the strobe read by `stub_builder` only into `stub_strobe` and by `stub_merge` only with a stub's valid bit (from the RTL, not proved) | pass, 2 s and 19 s |
| 31 | `u_pair1` lane 1 `last_opened` bit 1 stuck at 1 | `row_merge.sby` `last_opened` (k-induction, depth 1, boxes of valid clusters), then `correlator.sby` `invalid_box` and `builder.sby` (PDR) for the boxes of invalid clusters | crossings at least three core cycles apart, segment SRAM read data free and equal in both copies, `cluster_tag` at 0 during reset | pass, 209 s, 475 s and 213 s |

Each task ran again on the repaired RTL with the files of d579eb7, several side by side on this machine, so the times are longer than alone. The row-merge miter holds the two copies' per-crossing `LABEL_LIMIT` equal since that commit. The planted mutants that must fail do so: `split_inverted` (23 s) and `merge_ungated` (6 s) for `frame_select.sby`, whose cover `split_reached` reaches the mutated split (6 s), and `segment_unread` (5 s), `last_opened_broken` (75 s) and `last_opened_invalid_box` (2,139 s, at step 16) for `row_merge.sby`. The correlator, stub-strobe and builder proofs have no planted mutant. Crossings are at least three core cycles apart while `clk_bx` runs at a third of `clk_core`, as it does outside scan, and the row merge's output select gives `cluster_valid` only with `cluster_strobe`.

The top's one survivor in control logic, 99 (`u_ring.u_ack_sync.stage2` stuck at 0 in the `!ack_seen` of the idle branch of `ring_req`), is not observable either. A request completes in idle only after the core has seen the previous request low three times and the ring side has then sampled the low acknowledge at two edges, so `ack_seen` is always low there and the early request never happens. `ring_controller.sby` proves the outputs of the mutated `ring_controller` equal to the design's by k-induction (`ack_idle`, depth 4, 2 s), and likewise with the same term of the request branch (`ack_request`, 2 s). Every input is free, the resets included, but for two assumptions: `clk_ring` never rises twice without a `clk_core` edge in between, and the ring reset spans two `clk_ring` edges at power-up. Scan mode, where both domains run on `clk_scan` with coincident edges, lies outside the first assumption and is not proved. The planted tasks fail as they must: `ring_faster`, the same mutant with `clk_ring` free to outrun `clk_core`, at step 20 (34 s), and `idle_blocked`, which never raises the request from idle, at step 22 (30 s). The cover `served` reaches an access answered with status 0 (8 s).

The partition's mutant check catches 28 of 30 (17 of 20 in control logic), above both bars. Its five survivors are not observable at the partition's ports under the stimulus that doc/interface.rst allows, and each has a passing project proof with a planted mutant that must fail, which the command does not count:

| survivor | mutant | proof tasks | assumed | result |
| --- | --- | --- | --- | --- |
| 6 | `u_bx_reset_sync` reset port inverted at the bypass gate's `A2` (differs only in `scan_mode`) | `reset_bypass.sby` `idle` and `shift`, every `clk_bx` register of `pair_capture` and the domain's reset; `shift_early` and `forced` must fail, `reach` covers both differences | `scan_mode` changes only while both clocks are low; after a shift the domain is judged from its first release outside scan, as the benches do | pass, 0.5 s each |
| 10 | lane 0 segment SRAM's `A_REN` inverted | `row_merge.sby` `segment_read`, the same edit as the top's survivor 16 | crossings at least three core cycles apart | pass, 423 s |
| 93 | `strip_store` `write_valid` without reset | `strip_store.sby` `write_valid_free` at `strip_word`, the kit's SRAM model; `write_valid_set` must fail | a reset spans at least two clock edges, `crossing_valid` low after an edge in reset | pass, 0.7 s |
| 96 | `bend_correlator` `candidate_strobe` without reset | `candidate_reset.sby` `unreset` at the stub builder's outputs (PDR); `strobe_set` must fail | a reset spans a clock edge | pass, 9.1 s |
| 105 | lane 1 segment SRAM address `pointer` without reset | `row_merge.sby` `pointer_free`, the kit's SRAM model; `pointer_skip` must fail | crossings at least three core cycles apart | pass, 196 s |

The partition's Liberty views carry the SDC's derates in their setup and hold arcs and start from the SDC driver's transition at every input (doc/integration.rst). On `pair_final_19`'s views, which `top_final_30` is built on, `make measure-views` passes at every corner, with the views at most 0.029 ns optimistic (hold, slow corner) against the partition's own timing and a limit of 0.05 ns. That check starts every input from the SDC driver's edge. A slower edge at the top makes the views optimistic in setup (doc/integration.rst), which flat timing reads. `make views` wrote both hand-off folders from these layouts.

`NUM_LABELS` is 24, the value from 24 to 48 whose first synthesis came nearest 17,000 cells (17,213 at 24, 18,746 at 32). A crossing opens at most four clusters, so a lane never holds more than four live labels, and the table's size changes the cell count but not the result (review finding R26). The split path is reached through the `LABEL_LIMIT` register.

## Targets and results

Figures of the final layouts come from the sign-off command's runs or from the project's own scripts (`make measure`) on the final databases with the sign-off extraction. The commit is the one whose files made the run. `pair_final_12` and `top_final_18` were built by `make` with the files of 37bcc2b, the top on the views of `pair_final_12`, and the release clone of 046ef9f rebuilt both byte for byte (`release_1_0`). `top_final_19` is `top_final_18` with the antenna stage of 16301e2, which gives diodes to 438 nets into the partitions. `pair_final_13` was built by `make` with the files of 867cf3e, and `top_final_21` with those of bc3af65 on `pair_final_13`'s views. The release clone of ce1b205 rebuilt both file for file (`release_1_1`). `pair_final_15` and `top_final_24` were built by `make` in a working checkout with the files of b1d41c6, the top on `pair_final_15`'s views, and the release clone of 082db8d rebuilt both file for file (`release_1_2`). `pair_final_16` and `top_final_26` were built in a fresh clone of af76725 with the top's antenna stage of 553cceb, and the release clone of 9a80fbb rebuilt both file for file (`release_1_3`). `top_final_27` was built by hand at four threads on `pair_final_16`'s views, from `top_grt_29`'s global route with the scripts of 40bcfed, and the release clone of abb5eed rebuilt both levels as `pair_final_16` and `top_final_27` file for file at the flow's six threads (`release_1_4`). `pair_final_17` and `top_final_28` were built by `make` in a fresh clone on the layout inputs of ca69ce5, the repaired RTL, with the top on `pair_final_17`'s views. `pair_final_18` and `top_final_29` were built by `make` from those stage outputs with the files of 39507f3: the partition from its eco, the top from its clock tree on `pair_final_18`'s views. `pair_final_19` and `top_final_30` were built by `make` with the files of 82e62ba, the partition from its eco and the top from synthesis on `pair_final_19`'s views. Rows that name them give their figures, and the others those of the run that they name.

| target | requirement | measured | run | commit |
| --- | --- | --- | --- | --- |
| partition throughput | one crossing every 3 core cycles | 3.0 cycles, sustained | `pair_final_13` bench | 867cf3e |
| crossings lost | 0 | 0 at both levels | `pair_final_13`, `top_final_21` bench | 867cf3e, bc3af65 |
| partition latency | at most 14 core cycles | 14, fixed | `pair_final_13` bench | 867cf3e |
| frame latency | at most 48 core cycles | 48, every frame | `top_final_21` bench | bc3af65 |
| partition size | about 17,000 cells (estimate) | 19,854 logic cells, buffers apart (19,766 at `pair_final_13`) | `pair_final_17` | ca69ce5 |
| top size | about 12,000 cells (estimate) | 20,790 logic cells, buffers apart (20,295 at `top_final_19`) | `top_final_28` | ca69ce5 |
| partition utilization | 52% | 53.93% routed, within the tolerance of 2 points (53.20% in `pair_final_16`) | `pair_final_19` | 82e62ba |
| partition aspect | about 1.6:1, long side north-south | 1.59, core 802.56 x 1285.20 um | `pair_final_13` | 867cf3e |
| top channels | at most 25 um, plain | 20.16 um, no cells or rows | `top_final_19` | 16301e2 |
| skew within a domain | 0.6 ns per level, 0.8 ns flat | partition `clk_core` 0.493 ns with SRAM clock pins (slow) | `pair_final_15` | b1d41c6 |
| | | partition `clk_core` 0.453 ns, top `clk_core` 0.414 ns, `clk_scan` 0.458 ns (slow); flat `clk_core` 0.611 ns, `clk_scan` 0.696 ns (slow) | `pair_final_19`, `top_final_30` | 82e62ba |
| insertion delay | 3.0 ns per level, 5.1 ns flat | partition `clk_core` 2.220 ns, `clk_scan` 2.358 ns (slow; plan's share 2.3 ns, re-derived) | `pair_final_15` | b1d41c6 |
| | | partition `clk_core` 2.363 ns, `clk_scan` 2.426 ns; top `clk_core` 2.946 ns, `clk_bx` 2.726 ns, `clk_scan` 2.977 ns, `clk_ring` 2.773 ns; flat `clk_core` 3.150 ns, `clk_scan` 3.225 ns (slow) | `pair_final_19`, `top_final_30` | 82e62ba |
| trunk to the partitions' clock pins | 0.9 ns (plan, re-derived), the four pins within 0.05 ns | pins within 0.022 ns for `clk_core`, 0.004 ns for `clk_bx` and 0.038 ns for `clk_scan` (slow), latest `clk_scan` 0.886 ns | `top_final_30` | 82e62ba |
| `clk_bx` against `clk_core` at crossing flops | within 0.4 ns | partition 0.118 ns; top 0.143 ns, flat 0.143 ns (slow) | `pair_final_19`, `top_final_30` | 82e62ba |
| hold buffers | under 8% partition, 10% top and flat | partition 4,703 um2 (1.21%); top 21,323 um2 (3.73%); flat 1.88% | `pair_final_19`, `top_final_30` | 82e62ba |
| setup and hold in every mode and corner | no negative slack | partition setup +0.011 ns, hold +0.014 ns; top setup +0.331 ns, hold +0.006 ns | `pair_final_19`, `top_final_30` sign-off | 82e62ba |
| | | flat setup +0.011 ns (func, slow), hold +0.006 ns (func and shift, fast), one corner a session; between `clk_bx` and `clk_core` with the ports' 0.1 ns: hold +0.069 ns and +0.501 ns back, setup +0.923 ns and +0.798 ns back | `make measure` on `pair_final_19` and `top_final_30` | 82e62ba |
| static IR drop | 3% per rail (1.5% a level) | both levels pass | `pair_final_19`, `top_final_30` | 82e62ba |
| DRC and LVS | clean | partition: clean; top: clean, with the partition's cell taken as checked by the partition's own passing run | `pair_final_19`, `top_final_30` | 82e62ba |
| electrical | kit and SDC limits, clock transition 0.22 ns | sign-off's check met at both levels; no clock-tree pin of the top over 0.22 ns, the worst 0.213 ns at `u_pair0/clk_core` (slow) | `pair_final_19`, `top_final_30` | 82e62ba |
| scan shift, capture and four-state | every chain, no unknown control output | pass at both levels on the final netlists, and each bad case fails | `make checks` on `pair_final_19` and `top_final_30` | 82e62ba |
| antennas | the kit's rule, ratio 200 | OpenROAD's and sign-off's checks clean at both levels, sign-off reading the partition's LEF areas; the kit's deck with diodes on each step's layers finds no marker on the whole top (`make measure-antenna`); every partition input that reaches a gate has a diode (`make measure-pin-antenna`) | `top_final_30`, `pair_final_19` | 82e62ba |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 28 of 30 and 17 of 20; top 24 of 30 (miss, `tool:`) and 19 of 20; every survivor has a project proof | `release_1_5` sign-off, and `--only mutants` on the same layouts | 138a499, aa87b62 |

## RTL freeze

The RTL is frozen at commit 3db224d. From there an RTL change needs a reason from a report, a review finding or a failing test. Eight changes have been made since.

| commit | change | reason |
| --- | --- | --- |
| 77b863a | `strip_store`'s and `pair_capture`'s assertions start after the first reset, outside synthesis | the top's gate-level runs from random starts failed on them |
| 8a21d73 | the row merge's label entries are chosen on the data side, their clock gates open on every merge step | `pair_final_07`: the entry gates' enables, known only at the end of the merge, missed setup against the gates' earlier clock |
| 2faa691 | `stub_merge` and `frame_select` are compare-exchange networks whose exchanges are decided a cycle ahead | `top_route_09`: the slot crossbars did not route in the strip; reviewed as R27 to R33 |
| e343ac5 | the row merge's overlap hits between a step's run and the earlier runs of its word are registered a cycle ahead from `segment_word`, and the step masks them with the taken runs | `pair_final_10`: setup missed by 0.371 ns from `segment_word` through the row and column comparators and the merge to the entry registers |
| f457b77 | the row merge combines the touched boxes in a tree, with the step's own run at the last level | the clock tree stage of e343ac5: the chain of four box compares after the step select became the worst path |
| 0486427 | the row merge's label and box selects take the registered hits of taken runs, without the run's valid bit | placement of f457b77: the valid bit reached the box tree at 3.4 ns through the step select's fanout |
| 7feed7e | each lane of the row merge takes `LABEL_LIMIT` once for its crossing; the correlator registers each group's window width beside its offset; `ring_req` clears at the ring edge after a ring reset, and at once only while the core domain is in reset too; the ring controller's core side resets synchronously from a synchronized copy of `rst_core_n`; every functional assertion is off from the rise of `scan_mode` until its domain's next reset; `a_load_once` counts the loads of each `clk_bx` window | tests at the ports: a `LABEL_LIMIT` or `WINDOW` write within a crossing gave a mix of the old and the new value; a ring reset just after a pass dropped the access; a core reset between edges changed the inputs of the answer registers, which have no reset, between edges; assertions failed in a legal scan session; and the old `a_load_once` restated its own definition and could not fail |
| ca69ce5 | an answer stored in the two edges before the ring controller's core side sees a core reset is replaced by status 2, and `core_ack` rises three edges after each answer | `cse_top_tb +test=core_reset_answer` on 7feed7e: requests to the top's registers got status 0 after `rst_core_n` fell |

Up to 0486427 the function, the stub order, the 15-stub truncation and every latency are unchanged, and the benches pass as they were. The last two changes mend faults, each with a bench run that fails without it (`runs/final_17_28_rtl_repairs.rst`), and leave the crossing and frame latencies as they were. The proof `touch_ahead` in `tests/proofs/row_merge.sby` shows the row merge of 0486427 equal to that of f2dbc72 at every output in every cycle (k-induction, with crossings at least three core cycles apart). The partition now synthesizes to 19,766 logic cells and the top to 20,295 (buffers apart), against the estimates of 17,000 and 12,000. The top's estimate is corrected to the 20,295 cells of the function as built, of which 3,373 are flops.

The partition's outline is 822.72 x 1307.88 um (1.076 mm2, goal at most 1.08 mm2) and the top's die 1474.08 x 5322.24 um (7.85 mm2, `top_route_10`).

## Sign-off tool

The project is judged by the machine's `signoff` command (version 1.6d), which the project needs but does not contain: `signoff run signoff/cse_pair.toml` and `signoff run signoff/cse_top.toml`. Only SIGNOFF PASS at both levels, with the project's own scripts passing, is signed off. Open items stand in `signoff/pending` with their figures and causes.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's flow through placement with its floorplan and constraint checks (and the same check on a damaged placement, which must fail), and `signoff run --early` on the placed partition and the synthesized top.

`make signoff` builds both levels from a clean checkout to GDS and views, runs `signoff run` on each level, the project's measurements and their bad cases, and the scan and four-state simulations on the final netlists, and fails unless everything passes with SIGNOFF PASS at both levels. For release 1.4 it ran end to end from a fresh clone of abb5eed in 4 h 48 min on this machine, with a route trial sharing the cores (`runs/release_1_4.rst`), and failed only on the top's mutant check, as `signoff/pending` expects.  The flow repeats exactly at the pinned thread counts, so that run rebuilt the recorded layouts byte for byte. `make measure` runs the kit's antenna deck on the top's GDS (about 15 minutes), and its bad case runs it once more with every diode drawn empty.

Other targets: `make pair-place` and `make top-place` (through detailed placement), `make pair-probe` (a short global route of the placed partition), `make pair-final-views` and `make top-final` (to GDS), `make pair-final-picture`, `make top-final-picture`, `make checks` (scan shift, scan capture and four-state simulations, and `capture-bad`, the partition bench under Verilator with `clk_bx` 1 ns late, which passes only when `a_load_once` fails), `make measure` (utilization, skew, insertion delay, the trunk's partition pins, hold-buffer area by class, flat timing, the off-grid pin shapes of the top's GDS and its antenna ratios on the final layouts, the partition's cell area by class and its LEF's antenna areas), `make measure-pair` (the partition's own part of these), `make measure-views` (the partition's Liberty views against its own timing), and `make views` (`handoff-pair` and `handoff-top`: GDS, LEF, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF per corner and SDC per mode, in build/handoff/ per level; see doc/integration.rst).

Tools: `signoff`, Yosys 0.69 with its built-in `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit at `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `tb/` | self-checking testbenches `cse_pair_tb.sv` and `cse_top_tb.sv` |
| `model/` | reference model of both levels and the generators of the bench's cases |
| `tests/cases/` | bench cases and bad inputs written by the project |
| `tests/proofs/` | SymbiYosys proofs: survivors of the mutant check at both levels shown unobservable (most with planted mutants that must fail), and the row merge of 0486427 against that of f2dbc72 |
| `constraints/` | SDC per level and mode (`func`, `shift`) and the flow's SDC |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | floorplan check, measurement scripts, scan and four-state simulations |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification (`plan.rst`, `interface.rst`, schedules), review table, integration notes |
| `runs/` | table of runs, run records and layout pictures |
