# repair on extracted wires and extraction for timing, in the place and
# route tool's own commands; the final stage and the correlation source it

proc repair_on_extracted_wires {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
