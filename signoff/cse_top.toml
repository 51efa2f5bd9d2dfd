include = "signoff/cse_top.limits.toml"
design = "design.json"

# the partition's views: the final ones, or the placed ones for an early run
[vars]
pair_views = "build/cse_pair/views"

[files]
synth = "build/cse_top/synth/1_synth.v"
odb = "build/cse_top/final/6_final.odb"
gds = "build/cse_top/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "cse_pair"
lef = "$pair_views/cse_pair.lef"
gds = "build/cse_pair/final/cse_pair.gds"
lib = { slow = "$pair_views/cse_pair_slow.lib", typical = "$pair_views/cse_pair_typ.lib", fast = "$pair_views/cse_pair_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_top_shift.sdc"]

# scan_in in func: the chains are idle, and the port is held to half a core period
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 4.158]

# resets: asynchronous assertion, release through cse_reset_sync in each domain
# the raw resets also reach the partitions' reset pins, behind which each partition releases them
# through its own cse_reset_sync. The partition's own crossing check judges that as a reset scheme.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_bx_n"]
to = ["u_pair*"]
modes = ["func"]
reason = "each partition's rst_core_n and rst_bx_n pins lead only to the partition's own two-flop cse_reset_sync, judged in the partition's sign-off"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_bx_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port is released through its own two-flop cse_reset_sync in the top and in each partition"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_bx_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan_mode at 1 passes each reset port straight to its domain so that a shifted value never resets it, and the port is held high while shifting"

# register ring: four-phase request and acknowledge between clk_ring and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req*", "u_ring.core_ack*"]
modes = ["func"]
reason = "the ring request and the core acknowledge each pass a two-flop cse_sync, and both return to zero before the next access"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write*", "u_ring.req_target*", "u_ring.req_address*", "u_ring.req_wdata*"]
modes = ["func"]
reason = "held from before the request rises until the acknowledge is seen, and loaded by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.answer_status*", "u_ring.answer_data*"]
modes = ["func"]
reason = "held from before the acknowledge rises until the next access, and loaded by the ring side only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage2"]
to = ["u_ring.ring_req"]
modes = ["func"]
reason = "ring_req also clears at once while the core and the ring domains are both in reset; the core reset releases that clear either while the ring reset holds ring_req and its input at 0, or while the ring domain runs and the ring reset has already released it, so the release never meets a flop that can change"

# scan chains are inserted and stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis, and the RTL chains only the partitions' scan ports"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches at each change of clock tree in a chain"
