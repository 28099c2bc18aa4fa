# repair on extracted wires, in the place and route tool's own commands; the
# final stage sources it

# With recovery on, the first round also gives slack above the margin to
# smaller cells, once the worst slack is over 1% of the period above it.
proc repair_on_extracted_wires {setup_margin hold_margin rules recovery} {
  set options {}
  if {$recovery} {
    lappend options -recover
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] {*}$options
}
