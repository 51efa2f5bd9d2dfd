# row_merge mutants against the design at row_merge's outputs: segment_read proved with the kit's SRAM model, last_opened checked to a depth only (run here: sby -f --prefix ../../build/proofs/row_merge row_merge.sby)
# touch_ahead proves row_merge equal to row_merge_reference.sv, the f2dbc72 row_merge written by row_merge_reference.sh, with the kit's SRAM model (run here: sby -f --prefix ../../build/proofs/row_merge row_merge.sby touch_ahead)
[tasks]
segment_read
last_opened
touch_ahead

[options]
segment_read: mode prove
segment_read: depth 4
last_opened: mode bmc
last_opened: depth 20
touch_ahead: mode prove
touch_ahead: depth 2

[engines]
smtbmc yices

[script]
exec -expect-return 0 -- sed -e /celldefine/d $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v > RM_IHPSG13_1P_256x64_c2_bm_bist.v
exec -expect-return 0 -- cp $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v .
segment_read: exec -expect-return 0 -- python3 mutate.py segment_read
last_opened: exec -expect-return 0 -- python3 mutate.py last_opened
segment_read: read_slang -D FUNCTIONAL RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v clock_gate_model.sv cse_clock_gate.sv cse_sram_256x64.sv cse_sram_256x64_mutant.sv row_merge.sv row_merge_mutant.sv row_merge_miter.sv --top row_merge_miter
last_opened: read_slang clock_gate_model.sv cse_clock_gate.sv segment_sram_free.sv row_merge.sv row_merge_mutant.sv row_merge_miter.sv --top row_merge_miter -G SAME_LABELS=0
touch_ahead: read_slang -D FUNCTIONAL -D GATE=row_merge_reference RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v clock_gate_model.sv cse_clock_gate.sv cse_sram_256x64.sv row_merge.sv row_merge_reference.sv row_merge_miter.sv --top row_merge_miter
hierarchy -top row_merge_miter
last_opened: setundef -undriven -anyseq
prep -top row_merge_miter
flatten
memory_collect
memory_map t:$mem_v2 r:SIZE<256 %i
setundef -zero -init

[files]
../../rtl/cse_clock_gate.sv
../../rtl/cse_sram_256x64.sv
../../rtl/row_merge.sv
row_merge_reference.sv
row_merge_miter.sv
clock_gate_model.sv
segment_sram_free.sv
mutate.py
