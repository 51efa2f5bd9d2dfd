# ring_controller with ack_seen read as 0 in the idle branch of ring_req (ack_idle, survivor 99) or in its request branch (ack_request), against the design at its outputs (run here: sby -f --prefix ../../build/proofs/ring_controller ring_controller.sby)
# ring_faster lets clk_ring rise twice without a clk_core edge and must fail, idle_blocked never raises the request from idle and must fail, and served covers an access made and answered with status 0
# ring_edges.v is read by read_verilog, since read_slang has no $global_clock
[tasks]
ack_idle
ack_request
ring_faster
idle_blocked
served

[options]
ack_idle: mode prove
ack_idle: depth 4
ack_request: mode prove
ack_request: depth 4
ring_faster: mode bmc
ring_faster: depth 40
ring_faster: expect fail
idle_blocked: mode bmc
idle_blocked: depth 40
idle_blocked: expect fail
served: mode cover
served: depth 40
multiclock on

[engines]
smtbmc yices

[script]
ack_idle: exec -expect-return 0 -- python3 ring_mutate.py ack_idle
ack_request: exec -expect-return 0 -- python3 ring_mutate.py ack_request
ring_faster: exec -expect-return 0 -- python3 ring_mutate.py ack_idle
idle_blocked: exec -expect-return 0 -- python3 ring_mutate.py idle_blocked
served: exec -expect-return 0 -- python3 ring_mutate.py ack_idle
read_verilog -formal ring_edges.v
ack_idle: read_slang -D SYNTHESIS scan_cells_model.sv cse_reset_sync.sv cse_sync.sv ring_controller.sv ring_controller_mutant.sv ring_miter.sv --top ring_miter
ack_request: read_slang -D SYNTHESIS scan_cells_model.sv cse_reset_sync.sv cse_sync.sv ring_controller.sv ring_controller_mutant.sv ring_miter.sv --top ring_miter
ring_faster: read_slang -D SYNTHESIS scan_cells_model.sv cse_reset_sync.sv cse_sync.sv ring_controller.sv ring_controller_mutant.sv ring_miter.sv --top ring_miter -G ANY_RATE=1
idle_blocked: read_slang -D SYNTHESIS scan_cells_model.sv cse_reset_sync.sv cse_sync.sv ring_controller.sv ring_controller_mutant.sv ring_miter.sv --top ring_miter
served: read_slang -D SYNTHESIS scan_cells_model.sv cse_reset_sync.sv cse_sync.sv ring_controller.sv ring_controller_mutant.sv ring_miter.sv --top ring_miter
prep -top ring_miter
flatten
ring_faster: delete t:$check r:FLAVOR=assert %i c:a_* %i c:a_ring_out c:a_cfg_* %u %d
idle_blocked: delete t:$check r:FLAVOR=assert %i c:a_* %i c:a_ring_out c:a_cfg_* %u %d

[files]
../../rtl/cse_reset_sync.sv
../../rtl/cse_sync.sv
../../rtl/ring_controller.sv
ring_miter.sv
ring_edges.v
scan_cells_model.sv
ring_mutate.py
mutate.py
