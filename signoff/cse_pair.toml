include = "signoff/cse_pair.limits.toml"
design = "designs/cse_pair.json"

[files]
synth = "build/cse_pair/synth/1_synth.v"
odb = "build/cse_pair/final/6_final.odb"
gds = "build/cse_pair/final/cse_pair.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cse_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_pair_shift.sdc"]

# port budgets, from the top's timing (clk_core 8.316 ns, clk_bx 24.948 ns, clk_scan 40 ns)
# fe_word takes the top's 11.0 ns, plus 0.5 ns for the port buffer and wire in the west band and 0.5 ns
# for the difference between the top's and this block's mean clk_bx arrival.
# cfg_* inputs and bx_resync come from top registers in the strip, up to 2.7 mm away along the column,
# so they take half of their clock's period (4.158 and 12.474 ns).
# stub_*, cfg_ack and cfg_rdata leave 55% of the period to the top (4.574 ns).
# in shift a lockup latch before each scan_out opens on the falling edge, so scan_out changes about 21 ns
# after the mean clock arrival (20 ns, plus 1 ns of latch and buffer). scan_out at 15 ns leaves it 2.8 ns,
# and the next partition's scan_in at 25 ns takes the rest of the period. The top's scan_in port arrives by 20 ns.
# in func the chains are idle, but the hop is still a path from a latch that opens at 4.158 ns, so scan_in takes 5.5 ns.
# every other port in shift takes the top's 20 ns, with the 1.0 ns of the west band again on fe_word.
[[timing.port]]
name = ["fe_word"]
modes = ["func"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["bx_resync"]
modes = ["func"]
input_ns = [0.0, 12.474]

[[timing.port]]
name = ["cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.0, 4.158]

[[timing.port]]
name = ["stub_word", "stub_strobe", "cfg_ack", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 4.574]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["fe_word"]
modes = ["shift"]
input_ns = [0.0, 21.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# resets: asynchronous assertion, release through cse_reset_sync in each domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_bx_n"]
modes = ["func"]
reason = "each reset port is released through its own two-flop cse_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_bx_n"]
modes = ["shift"]
reason = "scan_mode at 1 passes each reset port straight to its domain so that a shifted value never resets it, and the port is held high while shifting"

# scan chains are inserted and stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches at each change of clock tree in a chain and before every scan_out"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the configuration bus carries 16 data bits, and the widest partition register (WINDOW) holds 10"
