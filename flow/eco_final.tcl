source flow/corners.tcl
source [settings floorplan]
source [settings cts]
source [settings route]
set run $::env(FLOW_RUN)

# the spliced layout, timed on extracted wires at both corners as the final
# stage of the flow times it
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $run/eco_routed.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
corner_wires $platform $rc_factors
set_routing_layers -signal $signal_layers -clock $clock_layers
global_connect

set rules $platform/IHP_rcx_patterns.rules
extract_corners $rules $rc_factors $run/final

set report $run/final_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 >> $report
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 >> $report
}
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -corner slow >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner fast >> $report
report_design_area >> $report

# the patched registers' paths, both ways
set file [open $run/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set patched_pins {}
foreach inst [get_cells eco_*] {
  lappend patched_pins {*}[get_pins -of_objects $inst]
}
set eco_report $run/eco_timing.txt
report_checks -through $patched_pins -path_delay max -corner slow -group_path_count 5 > $eco_report
report_checks -through $patched_pins -path_delay min -corner fast -group_path_count 5 >> $eco_report
foreach corner {slow fast} {
  report_checks -through [get_nets $changed] -path_delay max -corner $corner -format end -group_path_count 30 >> $eco_report
  report_checks -through [get_nets $changed] -path_delay min -corner $corner -format end -group_path_count 30 >> $eco_report
}

check_antennas -report_file $run/final_antenna.rpt
detailed_route -check_only -output_drc $run/final_drc.rpt

write_db $run/final.odb
write_def $run/final.def
write_verilog $run/final.v
