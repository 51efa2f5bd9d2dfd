# strip_store's write_valid without its reset against the design at strip_word, with the kit's SRAM model (run here: sby -f --prefix ../../build/proofs/strip_store strip_store.sby)
# write_valid_set resets write_valid to 1 and must fail, with the miter's invariants deleted so that the trace ends at strip_word
[tasks]
write_valid_free
write_valid_set

[options]
write_valid_free: mode prove
write_valid_free: depth 8
write_valid_set: mode bmc
write_valid_set: depth 16
write_valid_set: expect fail

[engines]
smtbmc yices

[script]
exec -expect-return 0 -- sed -e /celldefine/d $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v > RM_IHPSG13_1P_256x48_c2_bm_bist.v
exec -expect-return 0 -- cp $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v .
write_valid_free: exec -expect-return 0 -- python3 mutate.py write_valid_free
write_valid_set: exec -expect-return 0 -- python3 mutate.py write_valid_set
read_slang -D FUNCTIONAL -D SYNTHESIS RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v cse_sram_256x48.sv strip_store.sv strip_store_mutant.sv strip_store_miter.sv --top strip_store_miter
prep -top strip_store_miter
flatten
memory_collect
memory_map t:$mem_v2 r:SIZE<256 %i
setundef -zero -init
write_valid_set: delete t:$check r:FLAVOR=assert %i c:a_strip_word %d

[files]
../../rtl/cse_sram_256x48.sv
../../rtl/strip_store.sv
strip_store_miter.sv
mutate.py
