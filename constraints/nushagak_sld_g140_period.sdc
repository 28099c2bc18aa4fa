# The 140 MHz speed grade of the eight-lane block: clk_core's functional
# period, rounded down so that the clock is at least 140 MHz. It also bounds
# every crossing and asynchronous input in both modes.
set func_period 7.142
