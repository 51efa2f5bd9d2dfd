# The chip may bring clk_bx and clk_core to a level's ports up to 0.1 ns apart, in either order. Each
# level's func sdc models that by the inter-clock uncertainties between the two clocks, and it is the
# one file that holds them. The flow sdc leaves them out: the stages that close the crossings, the
# top's global route and both levels' eco, set them in their own session from the func sdc.
proc apply_clock_port_allowance {} {
  set path constraints/$::env(LEVEL)_func.sdc
  set channel [open $path]
  set lines 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_clock_uncertainty .*-from \[get_clocks clk_(bx|core)\] -to \[get_clocks clk_(bx|core)\]$} $line]} {
      eval $line
      incr lines
    }
  }
  close $channel
  # hold and setup, each both ways
  if {$lines != 4} {
    error "clock port allowance: $lines inter-clock uncertainties between clk_bx and clk_core in $path, 4 expected"
  }
  puts "clock port allowance: $lines inter-clock uncertainties from $path"
}

# In the func sdc the scan inputs are launched by clk_core outside the level, so a scan input whose
# first flop is clocked by clk_bx is a check between the two clocks, with the ports' allowed difference
# (the partition's scan_in[1] into u_pair_capture.source_word[108]). The flow sdc times the scan inputs
# from clk_scan alone, and the stages that close the crossings add the func sdc's two scan input delays
# in their own session, beside those of clk_scan.
proc apply_func_scan_inputs {} {
  set path constraints/$::env(LEVEL)_func.sdc
  set channel [open $path]
  set lines 0
  set core_outside [at_mean_arrival clk_core]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_input_delay \{\*\}\$core_outside -(max|min) [0-9.]+ \[get_ports \{scan_in\[\*\]\}\]$} $line]} {
      eval [string map {" \[get_ports" " -add_delay \[get_ports"} $line]
      incr lines
    }
  }
  close $channel
  if {$lines != 2} {
    error "func scan inputs: $lines scan_in input delays from clk_core in $path, 2 expected"
  }
  puts "func scan inputs: $lines scan_in input delays from clk_core, from $path"
}
