# Vaal-CSE

Vaal-CSE is the cluster-and-stub engine of the pixel-strip module concentrator, the chip's whole trigger path, in IHP SG13G2 at 120.24 MHz. Four identical partitions (`cse_pair`, placed as `u_pair0` to `u_pair3`) each take one front-end pair's crossing every three core cycles, cluster its pixel runs, correlate the clusters with the strip clusters and keep the four stubs of smallest bend. The top level (`cse_top`) merges the partitions' stubs into 8-crossing frames of 15 stubs, sends them east on a 16-bit port, and holds the register ring.

<img src="runs/cse_top_final.png" alt="cse_top routed" height="480">

The routed top (`top_route_10`, supply straps hidden): the four partitions stand in a column on the west with 20 um channels between them, the two frame-buffer SRAMs at the north-east, and the top's own logic in the strip east of the column. The routed partition is in `runs/cse_pair_final.png` (`pair_final_09`).

## Status

Neither level is signed off. Both are routed with no router marker, and the block has not been released.

The partition (`pair_final_09`) passes 27 of the sign-off's checks, among them LVS, the kit's DRC deck with no marker, antennas, grid, IR drop, equivalence, the gate-level runs, crossings, clocks and mutants. Hold, slew and capacitance are now met at every corner. Setup misses by 0.371 ns at the slow corner (151 of 5,222 endpoints) on the row merge's one-cycle label merge, from a lane's `segment_word` registers to its entry registers. Utilization is 56.5% against 52%, because the core is held at the outline of the RTL freeze while the data-side entry select, the SRAM output buffers and the tighter transition limits added cells.

The top routes for the first time (`top_route_10`): the merge and frame selection are now compare-exchange networks, and global routing overflows by 22 where the crossbars overflowed by 92,609. Its sign-off (`top_final_10`) passes routing, grid, IR, crossings, clocks, equivalence, the gate-level runs and the bench. It misses setup in func on the partitions' scan outputs into the scan data pins of the top's stub registers (-11.269 ns), hold by up to 0.365 ns in shift, and has 70 slew and 69 capacitance pins over their limits, five antenna nets, and 414 wires touching the frame buffers' inner metal. The top's own `clk_core` registers spread over 0.760 ns at the slow corner and reach 3.178 ns, and the flat skew is 1.439 ns (`make measure`). Every open item stands in `signoff/pending` with its figure and cause, and the mutant check at the top catches 24 of 30 against a bar of 26.

`NUM_LABELS` is 24, the value from 24 to 48 whose first synthesis came nearest 17,000 cells (17,213 at 24, 18,746 at 32). A crossing opens at most four clusters, so a lane never holds more than four live labels, and the table's size changes the cell count but not the result (review finding R26). The split path is reached through the `LABEL_LIMIT` register.

## RTL freeze

The RTL is frozen at commit 3db224d. From there an RTL change needs a reason from a report, a review finding or a failing test. Three changes have been made since.

| commit | change | reason |
| --- | --- | --- |
| 77b863a | `strip_store`'s and `pair_capture`'s assertions start after the first reset, outside synthesis | the top's gate-level runs from random starts failed on them |
| 8a21d73 | the row merge's label entries are chosen on the data side, their clock gates open on every merge step | `pair_final_07`: the entry gates' enables, known only at the end of the merge, missed setup against the gates' earlier clock |
| 2faa691 | `stub_merge` and `frame_select` are compare-exchange networks whose exchanges are decided a cycle ahead | `top_route_09`: the slot crossbars did not route in the strip; reviewed as R27 to R33 |

The function, the stub order, the 15-stub truncation and every latency are unchanged, and the benches pass as they were. The partition now synthesizes to 19,628 logic cells and the top to 20,295 (buffers apart), against the estimates of 17,000 and 12,000. The top's estimate is corrected to the 20,295 cells of the function as built, of which 3,373 are flops.

The partition's outline is 822.72 x 1307.88 um (1.076 mm2, goal at most 1.08 mm2) and the top's die 1474.08 x 5322.24 um (7.85 mm2, `top_route_10`).

## Targets and results

Figures of the final layouts come from the sign-off command's runs or from the project's own scripts (`make measure`) on the final databases with the sign-off extraction. The commit is the one whose files made the run: `pair_final_09` at 3961b7d, `top_route_10` and `top_final_10` at 2faa691 (the top on the partition views of `pair_final_09`, whose pins are those of `pair_final_07` on which it was placed).

| target | requirement | measured | run | commit |
| --- | --- | --- | --- | --- |
| partition throughput | one crossing every 3 core cycles | 3.0 cycles, sustained | `pair_final_09` bench | 3961b7d |
| crossings lost | 0 | 0 at both levels | `pair_final_09`, `top_final_10` bench | 3961b7d, 2faa691 |
| partition latency | at most 14 core cycles | 14, fixed | `pair_final_09` bench | 3961b7d |
| frame latency | at most 48 core cycles | 48, every frame | `top_final_10` bench | 2faa691 |
| partition size | about 17,000 cells (estimate) | 19,628 logic cells, buffers apart | `pair_final_09` | 3961b7d |
| top size | about 12,000 cells (estimate) | 20,295 logic cells, buffers apart | `top_route_10` | 2faa691 |
| partition utilization | 52% | 56.5% routed (miss) | `pair_final_09` | 3961b7d |
| partition aspect | about 1.6:1, long side north-south | 1.59, core 802.56 x 1285.20 um | `pair_final_09` | 3961b7d |
| top channels | at most 25 um, plain | 20.16 um, no cells or rows | `top_route_10` | 2faa691 |
| skew within a domain | 0.6 ns per level, 0.8 ns flat | partition `clk_core` 0.435 ns with SRAM clock pins (slow) | `pair_final_09` | 3961b7d |
| | | top `clk_core` 0.760 ns, `clk_scan` 0.889 ns (slow, miss); flat `clk_core` 1.439 ns, `clk_scan` 1.379 ns (slow, miss) | `top_final_10` | 2faa691 |
| insertion delay | 3.0 ns per level, 5.1 ns flat | partition 2.233 ns slow (plan's share 2.0 ns) | `pair_final_09` | 3961b7d |
| | | top `clk_core` 3.178 ns, `clk_scan` 3.676 ns (slow, miss); flat `clk_core` 3.888 ns, `clk_scan` 4.189 ns (slow) | `top_final_10` | 2faa691 |
| `clk_bx` against `clk_core` at crossing flops | within 0.4 ns | partition 0.141 ns, top 0.713 ns, flat 0.877 ns (slow, miss) | `pair_final_09`, `top_final_10` | 3961b7d, 2faa691 |
| hold buffers | under 8% partition, 10% top and flat | partition 353 cells, 5,579 um2 (1.37%); top 863 cells, 14,092 um2 (2.93%); flat 36,410 um2 (1.72%); top and flat hold still negative | `pair_final_09`, `top_final_10` | 3961b7d, 2faa691 |
| setup and hold in every mode and corner | no negative slack | partition setup -0.371 ns (slow), hold met | `pair_final_09` | 3961b7d |
| | | top setup -11.269 ns on scan paths in func, hold -0.365 ns in shift | `top_final_10` | 2faa691 |
| | | flat func setup -5.867 ns (a reset release into the ring controller), hold -0.091 ns func and -0.418 ns shift (slow) | `make measure` | 2faa691 |
| static IR drop | 3% per rail (1.5% a level) | partition 0.07%, top passes | `pair_final_09`, `top_final_10` | 3961b7d, 2faa691 |
| DRC and LVS | clean | partition: LVS clean, DRC clean | `pair_final_09` | 3961b7d |
| | | top: LVS open (414 wires at the frame buffers' edge), DRC deck not finished | `top_final_10` | 2faa691 |
| scan shift, capture and four-state | every chain, no unknown control output | pass at both levels on the placed netlists of `pair_final_09` and `top_route_10`, and each bad case fails | `make checks` | 2faa691 |

## Sign-off tool

The project is judged by the machine's `signoff` command (version 1.6d), which the project needs but does not contain: `signoff run signoff/cse_pair.toml` and `signoff run signoff/cse_top.toml`. Only SIGNOFF PASS at both levels, with the project's own scripts passing, is signed off. Open items stand in `signoff/pending` with their figures and causes.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's flow through placement with its floorplan and constraint checks (and the same check on a damaged placement, which must fail), and `signoff run --early` on the placed partition and the synthesized top.

`make signoff` builds both levels from a clean checkout to GDS and views, runs `signoff run` on each level, the project's measurements and their bad cases, and the scan and four-state simulations on the final netlists, and fails unless everything passes with SIGNOFF PASS at both levels. It has not yet been run end to end in one go; its parts were run as stages, and release 1.0 waits for that run.

Other targets: `make pair-place` and `make top-place` (through detailed placement), `make pair-probe` (a short global route of the placed partition), `make pair-final-views` and `make top-final` (to GDS), `make pair-final-picture`, `make top-final-picture`, `make checks` (scan shift, scan capture and four-state simulations), `make measure` (utilization, skew, insertion delay, hold-buffer area by class and flat timing on the final layouts), `make measure-views` (the partition's Liberty views against its own timing), and `make views` (`handoff-pair` and `handoff-top`: GDS, LEF, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF per corner and SDC per mode, in build/handoff/ per level; see doc/integration.rst).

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
