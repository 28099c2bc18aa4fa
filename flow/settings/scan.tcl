set chain_count 8
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out
set scan_clock clk_core
set excluded_clock clk_ring

# plain flop to scan flop of the same drive
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# first stages of synchronizers, which never end a chain
set first_stage_pattern {(^|[./])first_stage($|[$])}
