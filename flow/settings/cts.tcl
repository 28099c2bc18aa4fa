# wire values of the corners against the nominal set, as sign-off scales them
set rc_factors {slow 1.12 fast 0.88}

# trunk from the west passage: one spine for each channel and a branch to the east strip
set trunk_cell sg13g2_buf_8
set trunk_segment 700.0
set tap_cell sg13g2_buf_8

# leaves within the fan-out limit of 8
set cluster_size 8
set cluster_diameter 60.0
set max_skew 0.15

# SRAM clock pins arrive this much before the registers around them
set sram_clock_lead 0.65
set sram_clock_tolerance 0.1
set sram_clock_cell sg13g2_buf_8
# estimates of the SRAM buffer and its wire (ns per um) that pick the trunk net
set sram_buffer_delay 0.15
set wire_delay 0.0002
set sram_clock_reach 800.0

# hold margins: SRAM inputs get extra, as their hold is large and steep in slew
set hold_margin 0.03
set sram_hold_margin 0.10
set setup_margin 0.05

# buffers that hold back the taps and gates whose trees come early
set tap_pad_cell sg13g2_buf_2
set tap_pad_step 0.08
set tap_pad_limit 16

# ports that meet logic without a buffer get one
set port_buffer_cell sg13g2_buf_2
