# Every placed cell lies within spare_reach (Manhattan) of a cluster. The
# clusters are laid out for a smaller reach, since coverage is judged on a
# grid of sample points spare_sample apart.
set spare_reach 200.0
set spare_sample 5.0
set spare_layout_reach [expr {$spare_reach - $spare_sample}]

# Beyond the channel rows, clusters cover the bins of this size that hold a
# placed cell or lie near a port, with these margins.
set spare_bin 10.0
set spare_cell_margin 60.0
set spare_port_margin 100.0

# Sample points in the 5 um gaps between SRAMs would ask for clusters
# where no cell fits, so points this close to a macro are not counted.
set spare_gap_clearance 3.0

# clusters keep this far, in x and in y, from each end corner of the wall
set spare_corner_clearance 80.0

# clusters keep this far from an SRAM's halo and pin band, and from each other
set spare_macro_clearance 20.0
set spare_spacing 40.0

# one cluster: the gates of a small fix and one plain register, each
# instance named spare_CLUSTER_ROLE; the register has no scan, because a
# scan flop off the chains fails the chain checks
set spare_cells {
  flop  sg13g2_dfrbpq_1
  mux   sg13g2_mux2_1
  xor   sg13g2_xor2_1
  o21ai sg13g2_o21ai_1
  a21oi sg13g2_a21oi_1
  inv0  sg13g2_inv_1
  inv1  sg13g2_inv_1
  nand0 sg13g2_nand2_1
  nand1 sg13g2_nand2_1
  nor0  sg13g2_nor2_1
  nor1  sg13g2_nor2_1
  buf   sg13g2_buf_1
}

# Four ties take the cells' 25 inputs, so that none drives more than the
# kit's fanout limit of 8.
set spare_ties {
  tielo0 sg13g2_tielo L_LO
  tiehi0 sg13g2_tiehi L_HI
  tielo1 sg13g2_tielo L_LO
  tiehi1 sg13g2_tiehi L_HI
}
