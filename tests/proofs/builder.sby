# the stub builder ignores the fields of an invalid candidate and the place of a cluster without one (run here: sby -f -d ../../build/proofs/builder builder.sby)
[options]
mode prove

[engines]
abc pdr

[script]
read_slang stub_builder.sv builder_miter.sv --top builder_miter
prep -top builder_miter
flatten
memory_map
techmap
opt -fast
setundef -zero -init

[files]
../../rtl/stub_builder.sv
builder_miter.sv
