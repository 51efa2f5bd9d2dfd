# candidate_strobe without its reset against the design, at the outputs of the stub builder that reads it (run here: sby -f --prefix ../../build/proofs/candidate_reset candidate_reset.sby)
# strobe_set resets candidate_strobe to 1 and must fail
[tasks]
unreset
strobe_set

[options]
unreset: mode prove
strobe_set: mode bmc
strobe_set: depth 8
strobe_set: expect fail

[engines]
unreset: abc pdr
strobe_set: smtbmc yices

[script]
unreset: exec -expect-return 0 -- python3 mutate.py strobe_unreset
strobe_set: exec -expect-return 0 -- python3 mutate.py strobe_set
read_slang bend_correlator.sv bend_correlator_mutant.sv stub_builder.sv candidate_reset_miter.sv --top candidate_reset_miter
prep -top candidate_reset_miter
flatten
memory_map
unreset: techmap
unreset: opt -fast
setundef -zero -init
strobe_set: delete t:$check r:FLAVOR=assert %i c:a_candidate_strobe %i

[files]
../../rtl/bend_correlator.sv
../../rtl/stub_builder.sv
candidate_reset_miter.sv
mutate.py
