# bend_correlator mutants against the design at the correlator outputs, which only the stub builder reads (run here: sby -f --prefix ../../build/proofs/correlator correlator.sby)
[tasks]
window_column
sum_tag
window_strobe
strip_width
invalid_box

[options]
mode prove
depth 5

[engines]
smtbmc yices

[script]
window_column: exec -expect-return 0 -- python3 mutate.py window_column
sum_tag: exec -expect-return 0 -- python3 mutate.py sum_tag
window_strobe: exec -expect-return 0 -- python3 mutate.py window_strobe
strip_width: exec -expect-return 0 -- python3 mutate.py copy
invalid_box: exec -expect-return 0 -- python3 mutate.py copy
window_column: read_slang bend_correlator.sv bend_correlator_mutant.sv correlator_miter.sv --top correlator_miter
sum_tag: read_slang bend_correlator.sv bend_correlator_mutant.sv correlator_miter.sv --top correlator_miter
window_strobe: read_slang bend_correlator.sv bend_correlator_mutant.sv correlator_miter.sv --top correlator_miter -G MUTANT_STROBE=1
strip_width: read_slang bend_correlator.sv bend_correlator_mutant.sv correlator_miter.sv --top correlator_miter -G FREE_WIDTH=1
invalid_box: read_slang bend_correlator.sv bend_correlator_mutant.sv correlator_miter.sv --top correlator_miter -G FREE_BOX=1
prep -top correlator_miter
flatten
memory_map
setundef -zero -init

[files]
../../rtl/bend_correlator.sv
correlator_miter.sv
mutate.py
