# row_merge mutants against the design at row_merge's outputs: segment_read and pointer_free proved with the kit's SRAM model, last_opened with the segment SRAM's read data left free (run here: sby -f --prefix ../../build/proofs/row_merge row_merge.sby)
# touch_ahead proves row_merge equal to row_merge_reference.sv, the f2dbc72 row_merge written by row_merge_reference.sh, with the kit's SRAM model (run here: sby -f --prefix ../../build/proofs/row_merge row_merge.sby touch_ahead)
# segment_unread, pointer_skip, last_opened_broken and last_opened_invalid_box are expected to fail, with the miter's invariants deleted so that the trace ends at an output:
# lane 0's segment SRAM never reads, lane 1 reads the address after the one it wrote, free_above bit 1 stuck at 1 joins two clusters, and last_opened's own mutant changes the box of an invalid cluster, which last_opened leaves out of the compare
# pointer_free leaves lane 1's segment SRAM address without its reset, and each copy may then write and read a crossing at its own address
[tasks]
segment_read
segment_unread
pointer_free
pointer_skip
last_opened
last_opened_broken
last_opened_invalid_box
touch_ahead

[options]
segment_read: mode prove
segment_read: depth 4
segment_unread: mode bmc
segment_unread: depth 12
segment_unread: expect fail
pointer_free: mode prove
pointer_free: depth 4
pointer_skip: mode bmc
pointer_skip: depth 12
pointer_skip: expect fail
last_opened: mode prove
last_opened: depth 1
last_opened_broken: mode bmc
last_opened_broken: depth 20
last_opened_broken: expect fail
last_opened_invalid_box: mode bmc
last_opened_invalid_box: depth 20
last_opened_invalid_box: expect fail
touch_ahead: mode prove
touch_ahead: depth 2

[engines]
smtbmc yices

[script]
exec -expect-return 0 -- sed -e /celldefine/d $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v > RM_IHPSG13_1P_256x64_c2_bm_bist.v
exec -expect-return 0 -- cp $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v .
segment_read: exec -expect-return 0 -- python3 mutate.py segment_read
segment_unread: exec -expect-return 0 -- python3 mutate.py segment_unread
pointer_free: exec -expect-return 0 -- python3 mutate.py pointer_free
pointer_skip: exec -expect-return 0 -- python3 mutate.py pointer_skip
last_opened: exec -expect-return 0 -- python3 mutate.py last_opened
last_opened_broken: exec -expect-return 0 -- python3 mutate.py free_above
last_opened_invalid_box: exec -expect-return 0 -- python3 mutate.py last_opened
segment_read: read_slang -D FUNCTIONAL RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v clock_gate_model.sv cse_clock_gate.sv cse_sram_256x64.sv cse_sram_256x64_mutant.sv row_merge.sv row_merge_mutant.sv row_merge_miter.sv --top row_merge_miter
segment_unread: read_slang -D FUNCTIONAL RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v clock_gate_model.sv cse_clock_gate.sv cse_sram_256x64.sv cse_sram_256x64_mutant.sv row_merge.sv row_merge_mutant.sv row_merge_miter.sv --top row_merge_miter
pointer_free: read_slang -D FUNCTIONAL RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v clock_gate_model.sv cse_clock_gate.sv cse_sram_256x64.sv row_merge.sv row_merge_mutant.sv row_merge_miter.sv --top row_merge_miter -G FREE_POINTER=2
pointer_skip: read_slang -D FUNCTIONAL RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v clock_gate_model.sv cse_clock_gate.sv cse_sram_256x64.sv row_merge.sv row_merge_mutant.sv row_merge_miter.sv --top row_merge_miter -G FREE_POINTER=2
last_opened: read_slang clock_gate_model.sv cse_clock_gate.sv segment_sram_free.sv row_merge.sv row_merge_mutant.sv row_merge_miter.sv --top row_merge_miter -G PERMUTED=2 -G INVALID_BOXES=0
last_opened_broken: read_slang clock_gate_model.sv cse_clock_gate.sv segment_sram_free.sv row_merge.sv row_merge_mutant.sv row_merge_miter.sv --top row_merge_miter -G PERMUTED=2 -G INVALID_BOXES=0
last_opened_invalid_box: read_slang clock_gate_model.sv cse_clock_gate.sv segment_sram_free.sv row_merge.sv row_merge_mutant.sv row_merge_miter.sv --top row_merge_miter -G PERMUTED=2
touch_ahead: read_slang -D FUNCTIONAL -D GATE=row_merge_reference -D GATE_IS_REFERENCE RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v clock_gate_model.sv cse_clock_gate.sv cse_sram_256x64.sv row_merge.sv row_merge_reference.sv row_merge_miter.sv --top row_merge_miter
hierarchy -top row_merge_miter
last_opened: setundef -undriven -anyseq
last_opened_broken: setundef -undriven -anyseq
last_opened_invalid_box: setundef -undriven -anyseq
prep -top row_merge_miter
flatten
memory_collect
memory_map t:$mem_v2 r:SIZE<256 %i
setundef -zero -init
segment_unread: delete t:$check r:FLAVOR=assert %i c:*a_cluster_* c:a_split_increment %u %d
pointer_skip: delete t:$check r:FLAVOR=assert %i c:*a_cluster_* c:a_split_increment %u %d
last_opened_broken: delete t:$check r:FLAVOR=assert %i c:*a_cluster_* c:a_split_increment %u %d
last_opened_invalid_box: delete t:$check r:FLAVOR=assert %i c:*a_cluster_* c:a_split_increment %u %d

[files]
../../rtl/cse_clock_gate.sv
../../rtl/cse_sram_256x64.sv
../../rtl/row_merge.sv
row_merge_reference.sv
row_merge_miter.sv
clock_gate_model.sv
segment_sram_free.sv
mutate.py
