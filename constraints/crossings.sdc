# The two clocks are asynchronous, and every crossing goes through a synchronizer
# or a handshake-qualified bus, so each direction is bounded to one core period
# for setup and has no hold check.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The resets are asserted asynchronously and released through their own
# synchronizers, so their paths are bounded and have no hold check.
set_max_delay -ignore_clock_latency 7.692 -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
