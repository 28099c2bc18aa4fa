# core straps; pairs stand half a pitch apart, far beyond the TopMetal2 wide-line spacing
set rail_width 0.44
# rail vias two cuts wide, so that their stacks leave Metal2 tracks free under the straps
set rail_via_columns 2
set top1_width 6.0
set top1_pitch 80.0
# this offset keeps every strap off the outer edges of columns 1 and 4, where
# rail vias and SRAM stripe vias would meet under one strap
set top1_offset 68.0
set top2_width 10.0
set top2_pitch 100.0
set top2_offset 25.0

# Metal5 stripes over each SRAM, crossing its upright Metal4 supply pins
set sram_stripe_width 2.0
set sram_stripe_pitch 20.0
set sram_stripe_offset 5.0
