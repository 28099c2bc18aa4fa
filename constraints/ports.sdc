if {$kit eq "sky130"} {
  set port_buffer sky130_fd_sc_hd__buf_2
  set clock_buffer sky130_fd_sc_hd__buf_8
} else {
  set port_buffer sg13g2_buf_2
  set clock_buffer sg13g2_buf_8
}

# drivers and loads
set_driving_cell -lib_cell $clock_buffer [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell $port_buffer [get_ports {rst_core_n rst_ring_n}]
set_driving_cell -lib_cell $port_buffer [get_ports {pix_valid pix_line_start pix_data[*]}]
set_driving_cell -lib_cell $port_buffer [get_ports {ring_in ring_shift ring_capture ring_update}]
set_driving_cell -lib_cell $port_buffer [get_ports {scan_mode scan_en scan_in[*]}]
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
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
