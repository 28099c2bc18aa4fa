source flow/settings/power.tcl

# With the north slot of column 1 free, its rows reach the west edge of
# lane 0's SRAM, which is then an outer edge as well. At an offset of
# 128 um a strap covered that edge, and the rail vias and the SRAM's stripe
# vias under it broke the TopVia1 cut rules. This offset keeps every strap
# about 5 um clear of the west edge of column 1, the west edge of column 2
# and the east edge of column 3.
set top1_offset 138.5
