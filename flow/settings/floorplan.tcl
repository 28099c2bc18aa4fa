# fixed outline: the RTL-freeze synthesis at 62% starting utilization
set die_width 2983.20
set die_height 1867.32
set core_margin 30.24
set outline_aspect 1.6
set utilization 0.62
set die_area_limit 5571000

# slot map, rows north to south; each slot names the wrapper instance path
set macro_master RM_IHPSG13_2P_512x32_c2_bm_bist
set west_passage 60.0
set east_strip 80.0
set column_gap 5.0
# The two rows of the wall face each other top to top. Abutted, their Metal2
# shapes stood 0.06 um apart (M2.b). The north row's n-well stops 0.39 um
# inside its edge and the south row's at its edge, and NW.b1 asks for 1.8 um
# of p-well between them, so the south row moves down by 2.5 um. Moved by
# 5 um, its pin edge left a half-covered row of the 7.2 um global routing
# grid below it, which overflowed.
set wall_gap 2.5
set slot_rows {
  {north R0 {g_lane[0].u_lane.u_accumulator_ram g_lane[1].u_lane.u_accumulator_ram g_lane[2].u_lane.u_accumulator_ram g_lane[3].u_lane.u_accumulator_ram}}
  {wall_north MX {u_integrator.u_background_ram u_integrator.u_boxcar_ram u_noise.u_noise_ram {}}}
  {wall_south R0 {u_integrator.g_history[3].u_history_ram u_integrator.g_history[2].u_history_ram u_integrator.g_history[1].u_history_ram u_integrator.g_history[0].u_history_ram}}
  {south MX {g_lane[4].u_lane.u_accumulator_ram g_lane[5].u_lane.u_accumulator_ram g_lane[6].u_lane.u_accumulator_ram g_lane[7].u_lane.u_accumulator_ram}}
}

# halos and the band along each pin edge kept loose for hold cells and read registers
set macro_halo 2.0
set min_row_width 10.0
set pin_band_depth 15.0
set pin_band_density 70
set min_channel 150.0

# Each pin stands at its offset from its edge's reference line, as the pin
# placer first put it for release 1.1. Placed anew, the pins followed the
# changed netlist of release 2.0 (clk_core moved 5.88 um), and the abstract
# must not change.
source flow/settings/pins.tcl

# pins by edge; ranges are filled in by the floorplan from the slot map
set pin_sides {
  west  {clk_core rst_core_n pix_valid pix_line_start pix_data[*]}
  east  {det_valid det_line_start det_pixel[*] det_hit[*] det_drift[*] det_score[*]}
  north {clk_ring rst_ring_n ring_in ring_shift ring_capture ring_update ring_out}
  south {scan_mode scan_en scan_in[*] scan_out[*]}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set detection_pin_span 300.0

# routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5
