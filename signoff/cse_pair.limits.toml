# cse_pair: one front-end pair's cluster-and-stub partition, placed four times in cse_top
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the planned 17,000 at NUM_LABELS = 32

[limits]
ir_drop_pct = 1.5                  # the partition's share of 3% per rail; the top has the other 1.5%

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the top's

# clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.316                  # 120.24 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_bx"]
modes = ["func"]
period_ns = 24.948                 # clk_core divided by 3
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 1.2]

# throughput and latency of the partition's own bench
[[goal]]
figure = "bench_core_cycles_per_crossing"   # FIGURE core_cycles_per_crossing: sustained, worst over the workload
max = 3.0

[[goal]]
figure = "bench_crossings_lost"             # FIGURE crossings_lost: crossings whose stubs never came out
max = 0

[[goal]]
figure = "bench_latency_cycles"             # FIGURE latency_cycles: bx edge sampling fe_word to core edge presenting stub_*
max = 14

# outline at the RTL freeze: 369,581 um2 of standard cells at 52% utilization and 1.6:1 give 818.40 x 1297.80 um (1.062 mm2); one point of utilization on top
[[goal]]
figure = "die_area_um2"
max = 1080000
