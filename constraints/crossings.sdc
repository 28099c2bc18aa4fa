# The two clocks are asynchronous, and every crossing goes through a synchronizer
# or a handshake-qualified bus, so each direction is bounded to one functional
# core period for setup, in both modes, and has no hold check.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency $func_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The resets are asserted asynchronously and released through their own
# synchronizers, so their paths are bounded and have no hold check.
set_max_delay -ignore_clock_latency $func_period -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]
if {$mode eq "shift"} {
  # In scan test scan_mode bypasses the core reset synchronizer and the
  # tester drives rst_core_n in step with the scan clock, so it is timed as
  # a clocked input: it changes from 10% to 40% of the period after the edge.
  set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports rst_core_n]
  set_input_delay {*}$core_clock -min [expr {0.1 * $core_period}] [get_ports rst_core_n]
} else {
  set_max_delay -ignore_clock_latency $func_period -from [get_ports rst_core_n]
  set_false_path -hold -from [get_ports rst_core_n]
}
