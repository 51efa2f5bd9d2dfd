source $::env(FLOW_SCRIPTS)/load.tcl

set level $::env(LEVEL)
set handoff $::env(HANDOFF)
file mkdir $handoff

set ::clock_tree_built 1
load_level $::env(FINAL_DB) {slow}

write_abstract_lef -bloat_occupied_layers $handoff/$level.lef

# fill cells have no signal pin and no device, so both netlists leave them out, as the sign-off's own
# export does
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $handoff/$level.v
write_verilog -include_pwr_gnd -remove_cells $fill $handoff/$level.pg.v
