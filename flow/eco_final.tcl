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

# the paths through the patch's cells, both ways: the new cells of a
# base-layer change or the spares that a metal-only change bound
set file [open $run/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set file [open $run/patched_cells.txt]
set patched [split [string trim [read $file]] \n]
close $file
source flow/eco_wire.tcl
set changed_objects {}
foreach name $changed {
  lappend changed_objects [[ord::get_db_block] findNet $name]
}
puts "eco: wire of the changed nets after the change: [wire_by_layer $changed_objects]"
set patched_pins {}
foreach name $patched {
  set inst [get_cells -quiet $name]
  if {![llength $inst]} {
    error "eco: patched cell $name is not in the layout"
  }
  lappend patched_pins {*}[get_pins -of_objects $inst]
}
if {![llength $patched_pins]} {
  error "eco: no patched cell to time"
}
set eco_report $run/eco_timing.txt
report_checks -through $patched_pins -path_delay max -corner slow -group_path_count 5 > $eco_report
report_checks -through $patched_pins -path_delay min -corner fast -group_path_count 5 >> $eco_report
foreach corner {slow fast} {
  report_checks -through [get_nets $changed] -path_delay max -corner $corner -format end -group_path_count 30 >> $eco_report
  report_checks -through [get_nets $changed] -path_delay min -corner $corner -format end -group_path_count 30 >> $eco_report
}
set file [open $eco_report]
set text [read $file]
close $file
set named [lmap name $patched {expr {[string first $name $text] >= 0 ? $name : [continue]}}]
if {![llength $named]} {
  error "eco: the timing report names none of the [llength $patched] patched cells"
}
puts "eco: the timing report names [llength $named] of [llength $patched] patched cells"

# the flow's margins on the paths through the patch: the final setup
# margin, and the hold margin of the clock tree stage's repair
set setup [worst_slack [find_timing_paths -through $patched_pins -path_delay max -corner slow -sort_by_slack]]
set hold [worst_slack [find_timing_paths -through $patched_pins -path_delay min -corner fast -sort_by_slack]]
puts [format "eco: through the patch, setup %.3f ns at slow, hold %.3f ns at fast" \
  [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
if {$setup < $final_setup_margin * 1e-9 || $hold < $hold_margin * 1e-9} {
  error "eco: a path through the patch misses the flow's margins ($final_setup_margin ns setup, $hold_margin ns hold)"
}

check_antennas -report_file $run/final_antenna.rpt
detailed_route -check_only -output_drc $run/final_drc.rpt

write_db $run/final.odb
write_def $run/final.def
write_verilog $run/final.v
