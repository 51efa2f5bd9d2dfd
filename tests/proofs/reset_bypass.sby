# the reset port inverted at u_bx_reset_sync's bypass gate against the design, at every clk_bx register of pair_capture (run here: sby -f --prefix ../../build/proofs/reset_bypass reset_bypass.sby)
# idle keeps clk_scan low in scan_mode and compares outside scan_mode, shift lets clk_scan run and compares from the first release outside scan after it
# forced ties the bypass gate's scan_mode pin high and must fail, and reach covers both cases in which the mutant's reset differs from the design's
[tasks]
idle
shift
shift_early
forced
reach

[options]
idle: mode prove
idle: depth 4
shift: mode prove
shift: depth 4
shift_early: mode bmc
shift_early: depth 12
shift_early: expect fail
forced: mode bmc
forced: depth 12
forced: expect fail
reach: mode cover
reach: depth 8

[engines]
smtbmc yices

[script]
idle: exec -expect-return 0 -- python3 mutate.py bypass_inverted
shift: exec -expect-return 0 -- python3 mutate.py bypass_inverted
shift_early: exec -expect-return 0 -- python3 mutate.py bypass_inverted
forced: exec -expect-return 0 -- python3 mutate.py bypass_forced
reach: exec -expect-return 0 -- python3 mutate.py bypass_inverted
idle: read_slang -D SYNTHESIS scan_cells_model.sv clock_gate_model.sv cse_clock_gate.sv cse_reset_sync_enabled.sv cse_reset_sync_mutant.sv pair_capture_enabled.sv reset_bypass_miter.sv --top reset_bypass_miter
shift: read_slang -D SYNTHESIS scan_cells_model.sv clock_gate_model.sv cse_clock_gate.sv cse_reset_sync_enabled.sv cse_reset_sync_mutant.sv pair_capture_enabled.sv reset_bypass_miter.sv --top reset_bypass_miter -G SHIFT=1
shift_early: read_slang -D SYNTHESIS scan_cells_model.sv clock_gate_model.sv cse_clock_gate.sv cse_reset_sync_enabled.sv cse_reset_sync_mutant.sv pair_capture_enabled.sv reset_bypass_miter.sv --top reset_bypass_miter -G SHIFT=1 -G EARLY=1
forced: read_slang -D SYNTHESIS scan_cells_model.sv clock_gate_model.sv cse_clock_gate.sv cse_reset_sync_enabled.sv cse_reset_sync_mutant.sv pair_capture_enabled.sv reset_bypass_miter.sv --top reset_bypass_miter
reach: read_slang -D SYNTHESIS scan_cells_model.sv clock_gate_model.sv cse_clock_gate.sv cse_reset_sync_enabled.sv cse_reset_sync_mutant.sv pair_capture_enabled.sv reset_bypass_miter.sv --top reset_bypass_miter
prep -top reset_bypass_miter
flatten
setundef -zero -init
forced: delete t:$check r:FLAVOR=assert %i c:a_domain %d
shift_early: delete t:$check r:FLAVOR=assert %i c:a_domain_after_reset %d

[files]
../../rtl/cse_clock_gate.sv
../../rtl/cse_reset_sync.sv
../../rtl/pair_capture.sv
reset_bypass_miter.sv
scan_cells_model.sv
clock_gate_model.sv
mutate.py
