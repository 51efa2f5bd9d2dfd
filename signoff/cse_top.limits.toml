# cse_top: merge, frame buffers, formatter and ring controller around four cse_pair partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top's share of 3% per rail; each partition has the other 1.5%

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # TopMetal2 for power at the top only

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
name = ["clk_ring"]
modes = ["func"]
period_ns = 100.0                  # 10 MHz, asynchronous
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 1.2]

# west: front-end words and fast command on clk_bx
[[timing.port]]
name = ["fe*"]
modes = ["func"]
input_ns = [0.0, 11.0]

# east: frame to the serializer on clk_core
[[timing.port]]
name = ["ser_*"]
modes = ["func"]
output_ns = [0.0, 3.3]

# north: register ring on clk_ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]

# north: scan ports, and every other timed port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads on every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput and latency of the top's bench
[[goal]]
figure = "bench_core_cycles_per_crossing"   # FIGURE core_cycles_per_crossing: sustained, worst partition
max = 3.0

[[goal]]
figure = "bench_crossings_lost"             # FIGURE crossings_lost: crossings missing from the frames
max = 0

[[goal]]
figure = "bench_latency_cycles"             # FIGURE latency_cycles: a frame's first crossing at the west port to its ser_strobe
max = 48

# outline of the settled floorplan (top_route_10): the partition column with 20 um channels and the strip,
# 1474.08 x 5322.24 um (7.845 mm2); 0.7% on top
[[goal]]
figure = "die_area_um2"
max = 7900000
