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
