# Global route capacity kept back by layer. Metal4 keeps back less than
# Metal5, because it is the upper of the two vertical layers and carries the
# crossings of the channels round the wall. Metal3 keeps back 0.3: at 0.5
# the horizontal tracks of the integrator's region above its RAMs were full
# after repair (one edge over by one track). With the spare field in place,
# at 0.4 the corner of the four-lane wall's east end beside the noise RAM's
# pins went one track over, and at 0.35 two edges of channel B below the
# eight-lane block's history RAMs. Detailed routing there ends clean in a
# few passes.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.1 Metal5 0.15}

# vertical layers closed in the gaps between the columns of the wall
set wall_gap_layers {Metal2 Metal4}

# antenna repair and fill
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_rounds 3

# The final repair extracts with the slow corner's capacitance, as sign-off
# does, so its setup margin covers only what is left between the two
# timers. On two layouts of the release 1.0 netlist the 40 worst setup
# endpoints differed from sign-off by 0.089 ns at most, and at no endpoint
# was the flow kinder than sign-off by more than 0.091 ns (run record
# flow_correlation).
set final_setup_margin 0.1

# power recovery in the final repair, on extracted wires
set final_power_recovery 1

# Hold is repaired to its margin before detailed routing. Here the repair
# only mends misses: at 0 or above it also pads endpoints that meet hold
# narrowly for coupling, which sign-off does not count, and in a trial of
# this layout those 112 buffers overflowed the integrator's region on their
# incremental route. The route stage leaves no endpoint under 0.03 ns.
set final_hold_margin -0.001

# hold margin of the SRAM inputs in the final repair
set final_sram_hold_margin 0.03
