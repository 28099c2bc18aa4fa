# fixed outline: the four-lane trial synthesis at 62% starting utilization
set die_width 2470.56
set die_height 1546.02
set core_margin 30.24
set outline_aspect 1.6
set utilization 0.62
# the floorplan check holds the outline to the level's die-area goal
set die_area_limit 3820000

# Slot map, rows north to south. Three columns hold the eleven SRAMs, two
# lanes face each channel, and history 0 stands in the south row beside
# history 3, so that every history memory faces channel B. The free slot
# leaves the west end of channel A to the integrator.
set macro_master RM_IHPSG13_2P_512x32_c2_bm_bist
set west_passage 120.0
set east_strip 220.0
set column_gap 5.0
set wall_gap 2.5
set slot_rows {
  {north R0 {{} u_core.g_lane[0].u_lane.u_accumulator_ram u_core.g_lane[1].u_lane.u_accumulator_ram}}
  {wall_north MX {u_core.u_integrator.u_background_ram u_core.u_integrator.u_boxcar_ram u_core.u_noise.u_noise_ram}}
  {wall_south R0 {u_core.u_integrator.g_history[3].u_history_ram u_core.u_integrator.g_history[2].u_history_ram u_core.u_integrator.g_history[1].u_history_ram}}
  {south MX {u_core.u_integrator.g_history[0].u_history_ram u_core.g_lane[2].u_lane.u_accumulator_ram u_core.g_lane[3].u_lane.u_accumulator_ram}}
}

# halos and the band along each pin edge kept loose for hold cells and read registers
set macro_halo 2.0
set min_row_width 10.0
set pin_band_depth 15.0
set pin_band_density 70
set min_channel 150.0

# The configuration registers and their clock gate share one region in the
# east half of the east strip beside channel A, sized for their cells at
# half density, so that the gate's tree stays on one side of the wall. In
# the north-east corner every configuration output left the region by its
# south edge, and global routing overflowed there on seven edges. Across
# the whole strip the region crowded the routes that pass the east end of
# the wall, and one edge overflowed there.
set config_region_paths {u_core.u_config}
set config_region_density 0.5

# Pins keep the eight-lane block's edges, order and spacing: each stands at
# that block's offset from its edge's reference line, which is the bottom
# of the wall for the west edge, the core's middle line for the east edge
# and the core's east edge for the north and south edges.
source flow/settings/pins.tcl

# pins by edge, and the ranges that the floorplan check holds them to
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
