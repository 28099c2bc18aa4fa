source flow/corners.tcl
source [settings floorplan]
source [settings cts]
source [settings route]
source tools/extraction.tcl
set run $::env(FLOW_RUN)

read_db $run/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
corner_wires $platform $rc_factors

# The SRAM inputs get their wider hold margin in the clock tree stage only.
# Here the flow's hold matches sign-off's within 0.02 ns at the worst
# endpoints (run record flow_correlation), and a second margin only adds
# buffers in the crowded region above the integrator's RAMs.

# The repair extracts with one set of rules for both corners. It takes the
# slow corner's capacitance, which decides setup, so at the fast corner it
# sees heavier wires than sign-off does.
set rules $platform/IHP_rcx_patterns.rules
set slow_rules $run/slow_wires.rules
corner_rules $rules [dict get $rc_factors slow] $slow_rules
# The repair mends hold misses only, but an SRAM input keeps a margin: its
# hold is steep in slew, and sign-off read one 0.013 ns under the flow's
# figure. The plain uncertainty is back before the final timing.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "name =~ *_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $final_sram_hold_margin}] $sram_clock_pins

puts "route: global route, final repair on extracted wires, replaced below"
repair_on_extracted_wires $final_setup_margin $final_hold_margin $slow_rules $final_power_recovery
global_connect
set_clock_uncertainty -hold 0.05 $sram_clock_pins

# The repair reroutes the nets it touches incrementally. A long net that
# crosses between the channels by the west passage or the east strip can
# then leave a gcell at a corner of the wall one or two tracks over its
# adjusted capacity, so the whole netlist is routed again, as in the route
# stage, and detailed routing follows that route.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "route: global route, after final repair"
global_route -verbose -congestion_report_file $run/final_congestion.rpt
detailed_route -output_drc $run/final_route_drc.rpt -verbose 1
extract_corners $rules $rc_factors $run/final

set report $run/final_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 >> $report
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 >> $report
}
report_tns >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -corner slow >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner fast >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner slow >> $report
report_design_area >> $report
check_antennas -report_file $run/final_antenna.rpt
detailed_route -check_only -output_drc $run/final_drc.rpt

write_db $run/final.odb
write_def $run/final.def
write_verilog $run/final.v
