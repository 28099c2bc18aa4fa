source flow/corners.tcl
source [settings floorplan]
source [settings cts]
source [settings route]
set run $::env(FLOW_RUN)

# The base layout timed as the ECO's final stage times the patched one, at
# the register pins that the patch changes, for the ECO's run record.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(ECO_BASE)/final.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
corner_wires $platform $rc_factors
set_routing_layers -signal $signal_layers -clock $clock_layers
global_connect
extract_corners $platform/IHP_rcx_patterns.rules $rc_factors $run/base_timing
source flow/eco_wire.tcl

source $run/patch.tcl
set pins {}
foreach register $eco_registers {
  lassign $register inst_name pin net_name
  lappend pins [get_pins "[string map {[ \\[ ] \\]} $inst_name]/$pin"]
}
set report $run/base_timing.txt
report_checks -to $pins -path_delay max -corner slow -group_path_count 5 > $report
report_checks -to $pins -path_delay min -corner fast -group_path_count 5 >> $report
set setup [worst_slack [find_timing_paths -to $pins -path_delay max -corner slow -sort_by_slack]]
set hold [worst_slack [find_timing_paths -to $pins -path_delay min -corner fast -sort_by_slack]]
puts [format "eco: base, at the changed register pins, setup %.3f ns at slow, hold %.3f ns at fast" \
  [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
