# core straps; pairs stand half a pitch apart, far beyond the TopMetal2 wide-line spacing
set rail_width 0.44
set top1_width 6.0
set top1_pitch 80.0
set top1_offset 20.0
set top2_width 10.0
set top2_pitch 100.0
set top2_offset 25.0

# Metal5 stripes over each SRAM, crossing its upright Metal4 supply pins
set sram_stripe_width 2.0
set sram_stripe_pitch 20.0
set sram_stripe_offset 5.0
