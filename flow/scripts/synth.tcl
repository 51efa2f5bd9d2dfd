source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis by module, then flat
set extra_map "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -top $::env(DESIGN_NAME) -run :fine {*}$extra_map

# registers keep the names of their own module's wires, not those of the nets that they drive outside
setattr -set keep 1 {t:$*dff*} {%co:+[Q]} w:* %i
flatten
synth -top $::env(DESIGN_NAME) -run fine: {*}$extra_map
chformal -remove
delete t:\$print
opt -purge

# clock gates from register enables
# Registers whose enable settles late in the cycle keep it as a data-side select, since a clock
# gate's enable must be ready before the gate's own, earlier clock.
if {[info exists ::env(DATA_SELECT_REGISTERS)] && $::env(DATA_SELECT_REGISTERS) ne ""} {
  foreach pattern $::env(DATA_SELECT_REGISTERS) {
    dffunmap -ce-only w:$pattern %ci1:+\[Q\]
  }
}
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# the gates that clockgate adds leave SCE open, and scan shift needs every gate open
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL) n:*clockgate* %i] {
  connect -port [lindex [split $gate /] end] SCE scan_en
}
yosys cd ..

# registers take the names of their outputs
splitnets
yosys rename -wire t:*DFF*

# flops, then logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

# splitnets adds the new wires in the order of their memory addresses, which shift with the path
# and the environment, and opt_clean then keeps each alias in wire order. Sort the design by name
# so that insbuf names and orders its buffers the same in every run.
splitnets
sort
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/synth_stat.json stat -json {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
