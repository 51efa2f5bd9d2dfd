# Vaal-CSE

Vaal-CSE is the cluster-and-stub engine of the pixel-strip module concentrator, the chip's whole trigger path, in IHP SG13G2 at 120.24 MHz. Four identical partitions (`cse_pair`, placed as `u_pair0` to `u_pair3`) each take one front-end pair's crossing every three core cycles, cluster its pixel runs, correlate the clusters with the strip clusters and keep the four stubs of smallest bend. The top level (`cse_top`) merges the partitions' stubs into 8-crossing frames of 15 stubs, sends them east on a 16-bit port, and holds the register ring.

![cse_pair routed](runs/cse_pair_final.png)

The routed partition (run `pair_final_07`): the ping and pong segment SRAMs and the strip SRAM stand as rotated columns between the capture band (west) and the correlator and stub builder (east). The top's first layout is in `runs/cse_top_final.png`.

## Status

Both levels have been taken from RTL to GDS and through a whole `signoff run`, and neither is signed off. The partition's last whole sign-off (`pair_final_07`) passes LVS, the kit's DRC deck with no marker, antennas, equivalence, the gate-level runs, crossings, clocks, grid, IR, power and mutants. It misses setup by 0.573 ns at the slow corner (200 of 5,222 endpoints), on row-merge paths of about 40 gate levels from the segment words to the entry registers and entry clock gates, and hold by 0.051 ns at the fast corner (and 0.007 and 0.025 ns at the slow and typical corners) on one SRAM data pin, with 14 pins over the slew limit, two SRAM outputs over their capacitance limit, and one scan input without a port buffer. Balancing the tree's gated and ungated registers, taking out stacked buffers and putting repeaters on nets over 800 um took the partition's sign-off setup from -3.529 ns (`pair_eco_01`) through -0.916 ns (`pair_final_06`) to -0.573 ns (runs/pair_route_05_register_balance.rst, runs/pair_route_07_long_nets.rst). The eco's full reroute still loses more than its repair gains, so the eco stage keeps the routed database when it does.

The top is placed with the merge and frame selection fenced as stacked blocks across the strip, which takes its global-route overflow from 9,738 to 102 (`top_grt_08`). The detailed route of an earlier fenced placement (overflow 531) did not converge (35,422 markers after three passes, `top_route_07`), and one router pass leaves 46,911 markers on the 102-overflow placement and 39,813 at a lower density (`top_route_09`, `top_grt_10`), crowded in one band of the selection's fence where Metal2 and Metal4 run out, so the top's timing, routing and LVS results still stand for its first, unfinished route (`top_route_01`). Open items stand in `signoff/pending` with their figures and causes. The mutant check at the top still catches 24 of 30 mutants against a bar of 26, and the six survivors are traced to the ports as changing nothing there, without a proof.

Two faults of the flow were found and fixed earlier: rails joined to their Metal5 straps along the whole overlap closed Metal2 and Metal4 to every north-south wire (`pair_grt_02`), and the global placer misread the pins of the turned SRAMs by 240 to 330 um (`pair_grt_03`).

`NUM_LABELS` is 24, the value from 24 to 48 whose first synthesis came nearest 17,000 cells (17,213 at 24, 18,746 at 32). A crossing opens at most four clusters, so a lane never holds more than four live labels, and the table's size changes the cell count but not the result (review finding R26). The split path is reached through the `LABEL_LIMIT` register.

## RTL freeze

The RTL is frozen at commit 3db224d, whose only RTL change after 08c01ce keeps the ring's field assertion out of synthesis-style elaboration. From here an RTL change needs a reason from a report, a review finding or a failing test.

One change has been made since, at commit 77b863a, for a failing test: the top's gate-level runs from random starts failed on `strip_store`'s `a_one_access` and `pair_capture`'s crossing assertions, which read the start state before any reset had acted. The checks now start after the first reset (and, in `pair_capture`, three core cycles of history), in code outside synthesis. The synthesized partition keeps the same cell counts (17,998 logic cells).

The partition's measured standard-cell area is 369,581 um2 (`pair_eco_01`, fill aside). At 52% utilization and 1.6:1 with the same macros and halos (308,810 um2), the core is 798.24 x 1277.64 um and the outline 818.40 x 1297.80 um (1.062 mm2), against the built outline of 822.72 x 1307.88 um (1.076 mm2, 51.1% utilization). The top's die is 1474.08 x 5299.56 um (7.81 mm2, `top_route_01`). These are the figures for a goal on `die_area_um2`.

## Targets and results

Figures of the final layouts come from the sign-off command's extraction or from the project's own scripts on the final databases (runs/final_01_measure.rst; for `pair_final_06`, the clock and floorplan scripts of `make measure` run on that database with its sign-off extraction, runs/pair_final_06_signoff.rst). The commit is the one whose files made the run.

| target | requirement | measured | run | commit |
| --- | --- | --- | --- | --- |
| partition throughput | one crossing every 3 core cycles | 3.0 cycles, sustained | `signoff run` bench | 3db224d |
| crossings lost | 0 | 0 at both levels | `signoff run` bench | 3db224d |
| partition latency | at most 14 core cycles | 14, fixed | `signoff run` bench | 3db224d |
| frame latency | at most 48 core cycles | 48, every frame | `signoff run` bench | 3db224d |
| partition size | about 17,000 cells | 17,998 logic cells, buffers apart | `pair_eco_01` | 3db224d |
| top size | about 12,000 cells | 24,014 logic cells, buffers apart | `top_route_01` | 3db224d |
| partition utilization | 52% | 50.9% routed | `pair_final_06` | 2206259 |
| partition aspect | about 1.6:1, long side north-south | 1.59, core 802.56 x 1285.20 um | `pair_eco_01` | 3db224d |
| top channels | at most 25 um, plain | 20.16 um, no cells or rows | `top_route_01` | 3db224d |
| skew within a domain | 0.6 ns per level, 0.8 ns flat | partition `clk_core` 0.396 ns with SRAM clock pins, 0.339 ns without (slow) | `pair_final_06` | 2206259 |
| | | top 1.004 ns; flat 1.430 ns | `top_route_01` | 3db224d |
| insertion delay | 3.0 ns per level, 5.1 ns flat | partition 2.156 ns slow | `pair_final_06` | 2206259 |
| | | top 4.775 ns; flat 4.775 ns | `top_route_01` | 3db224d |
| `clk_bx` against `clk_core` at crossing flops | within 0.4 ns | 0.080 ns slow | `pair_eco_01` | 3db224d |
| hold buffers | under 8% partition, 10% top and flat | partition 513 cells, 8,372 um2 (2.27%); top 38,520 um2 (6.47%); flat 3.47%; hold slack still negative | `pair_eco_01`, `top_route_01` | 3db224d |
| setup and hold in every mode and corner | no negative slack | partition setup -0.573 ns, hold -0.051 ns | `pair_final_07` | 6a273d2 |
| | | top setup -10.607 ns, hold -0.234 ns on its unfinished route | `top_route_01` | 3db224d |
| static IR drop | 3% per rail (1.5% a level) | passes at both levels (top 0.14%) | `pair_final_07`, `top_route_01` | 6a273d2, 3db224d |
| DRC and LVS | clean | partition: LVS clean, DRC clean | `pair_final_07` | 6a273d2 |
| | | top: LVS fails on the unfinished route, DRC not finished | `top_route_01` | 3db224d |
| scan shift, capture and four-state | every chain, no unknown control output | pass at both levels on the final netlists | `make checks` on the final databases | 3db224d |

The top was built on views of the partition's clock-tree database (`pair_cts_02`) and signed off with the final partition's views and GDS; `make` builds it on the final views.

## Sign-off tool

The project is judged by the machine's `signoff` command (version 1.6d), which the project needs but does not contain: `signoff run signoff/cse_pair.toml` and `signoff run signoff/cse_top.toml`. Only SIGNOFF PASS at both levels, with the project's own scripts passing, is signed off. Open items stand in `signoff/pending` with their figures and causes.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's flow through placement with its floorplan and constraint checks (and the same check on a damaged placement, which must fail), and `signoff run --early` on the placed partition and the synthesized top.

`make signoff` builds both levels from a clean checkout to GDS and views, runs `signoff run` on each level, the project's measurements and their bad cases, and the scan and four-state simulations on the final netlists, and fails unless everything passes with SIGNOFF PASS at both levels. It has not yet been run end to end in one go; its parts were run as stages in this pass.

Other targets: `make pair-place` and `make top-place` (through detailed placement), `make pair-probe` (a short global route of the placed partition), `make pair-final-views` and `make top-final` (to GDS), `make pair-final-picture`, `make top-final-picture`, `make checks` (scan shift, scan capture and four-state simulations), `make measure` (utilization, skew, insertion delay, hold-buffer area and flat timing on the final layouts).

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
