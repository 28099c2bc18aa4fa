# clk_core carries the pixel pipeline and, in shift, the scan chains at 25 MHz.
# A speed grade sets its own functional period before this file.
if {![info exists func_period]} {
  set func_period 7.692
}
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period $func_period
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
