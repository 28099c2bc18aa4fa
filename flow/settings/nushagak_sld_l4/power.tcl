source flow/settings/power.tcl

# straps keep the same place against the west edge of column 1 as on the
# eight-lane block, and stand 15 um clear of the east edge of column 3
set top1_offset 128.0
