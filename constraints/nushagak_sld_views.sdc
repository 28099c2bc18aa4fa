set mode func
set kit ihp

source constraints/clocks.sdc

# scan logic idle in normal operation
set_case_analysis 0 [get_ports scan_mode]
# shift disabled in normal operation
set_case_analysis 0 [get_ports scan_en]

# The ports have loads but no driving cells. A timing model counts the clock
# port's driver into every arc, and the chip brings its own drivers.
set_load 0.030 [get_ports {det_*}]
set_load 0.020 [get_ports {ring_out scan_out[*]}]

source /opt/signoff/sdc.tcl

# ring
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# pixels in, detections out
set core_clock [at_mean_arrival clk_core]
set pixel_inputs [get_ports {pix_valid pix_line_start pix_data[*]}]
set detections [get_ports {det_*}]
set_input_delay {*}$core_clock -max 3.1 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_output_delay {*}$core_clock -max 3.8 $detections
set_output_delay {*}$core_clock -min 0.0 $detections

# scan ports at 40% of the core period of the mode
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

source constraints/crossings.sdc
