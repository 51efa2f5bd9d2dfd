# the partition gives a stub only with stub_strobe, so the top's {strobe and valid} slot ignores an extra strobe (run here: sby -f -d ../../build/proofs/stub_strobe stub_strobe.sby)
[options]
mode prove

[engines]
abc pdr

[script]
read_slang bend_correlator.sv stub_builder.sv stub_strobe_miter.sv --top stub_strobe_miter
prep -top stub_strobe_miter
flatten
memory_map
techmap
opt -fast
setundef -zero -init

[files]
../../rtl/bend_correlator.sv
../../rtl/stub_builder.sv
stub_strobe_miter.sv
