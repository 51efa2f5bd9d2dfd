# frame_select with ahead[35] stuck at 1 in '!at_least[x+1]' against the design at frame_select's outputs, and stub_merge giving what that proof assumes of frame_select's inputs apart from the order of the keys (run here: sby -f --prefix ../../build/proofs/frame_select frame_select.sby)
# split_inverted and merge_ungated are expected to fail: ahead[79] inverted in '!at_least[x+1]', a mutant that the bench catches, with the miter's invariants deleted so that the trace ends at an output, and stub_merge with the clock gate of out_keys taken as always open
[tasks]
split_stuck
split_inverted
split_reached
merge_hold
merge_ungated

[options]
split_stuck: mode prove
split_stuck: depth 3
split_inverted: mode bmc
split_inverted: depth 12
split_inverted: expect fail
split_reached: mode cover
split_reached: depth 8
merge_hold: mode prove
merge_hold: depth 3
merge_ungated: mode bmc
merge_ungated: depth 6
merge_ungated: expect fail

[engines]
smtbmc yices

[script]
split_stuck: exec -expect-return 0 -- python3 mutate.py split_stuck
split_reached: exec -expect-return 0 -- python3 mutate.py split_stuck
split_inverted: exec -expect-return 0 -- python3 mutate.py split_inverted
merge_hold: exec -expect-return 0 -- python3 mutate.py merge_enabled
merge_ungated: exec -expect-return 0 -- python3 mutate.py merge_ungated
split_stuck: read_slang -D SYNTHESIS clock_gate_model.sv cse_clock_gate.sv frame_select_enabled.sv frame_select_mutant.sv frame_select_miter.sv --top frame_select_miter
split_reached: read_slang -D SYNTHESIS clock_gate_model.sv cse_clock_gate.sv frame_select_enabled.sv frame_select_mutant.sv frame_select_miter.sv --top frame_select_miter
split_inverted: read_slang -D SYNTHESIS clock_gate_model.sv cse_clock_gate.sv frame_select_enabled.sv frame_select_mutant.sv frame_select_miter.sv --top frame_select_miter
merge_hold: read_slang -D SYNTHESIS clock_gate_model.sv cse_clock_gate.sv stub_merge_enabled.sv stub_merge_outputs.sv --top stub_merge_outputs
merge_ungated: read_slang -D SYNTHESIS clock_gate_model.sv cse_clock_gate.sv stub_merge_enabled.sv stub_merge_outputs.sv --top stub_merge_outputs
prep
flatten
setundef -zero -init
split_inverted: delete t:$check r:FLAVOR=assert %i c:a_kept c:a_close* %u %d

[files]
../../rtl/cse_clock_gate.sv
../../rtl/frame_select.sv
../../rtl/stub_merge.sv
frame_select_miter.sv
stub_merge_outputs.sv
clock_gate_model.sv
mutate.py
