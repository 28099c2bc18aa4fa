source flow/corners.tcl
source [settings floorplan]
source [settings cts]
source [settings route]
set run $::env(FLOW_RUN)

read_db $run/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
corner_wires $platform $rc_factors
set_routing_layers -signal $signal_layers -clock $clock_layers

# The SRAM inputs get their wider hold margin in the clock tree stage only.
# Here the flow's hold matches sign-off's within 0.02 ns at the worst
# endpoints (run record flow_correlation), and a second margin only adds
# buffers in the crowded region above the integrator's RAMs.

# No signal crosses the wall of SRAMs through the 5 um gaps between its
# columns, which the hold and repair buffers overfilled. Crossings go round
# by the west passage and the east strip instead.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set bottoms [lsort -integer [dict keys $rows]]
foreach bottom [lrange $bottoms 1 2] {
  set row [lsort -integer -index 0 [dict get $rows $bottom]]
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    foreach layer $wall_gap_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] [lindex $left 1] $bottom [lindex $right 0] [lindex $left 2]
    }
  }
}

# global route; make check-route reads the log between these marks and
# requires every route that detailed routing follows to end with no overflow
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "route: global route, first"
global_route -congestion_report_file $run/congestion.rpt -verbose
estimate_parasitics -global_routing
set report $run/global_route_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report

# repair on the global routes, then fillers ahead of detailed routing
puts "route: global route, incremental update during repair, replaced below"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
global_route -end_incremental

# The repairs add buffers in the integrator's region above its RAMs. The
# incremental update reroutes only nets near the new overflow and left a few
# edges there over capacity, so the repaired netlist is routed again in full.
puts "route: global route, after repair"
global_route -verbose
puts "route: global route, antenna repair"
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "route: detailed route"
# detailed route, with another antenna round where it leaves some
detailed_route -output_drc $run/route_drc.rpt -verbose 1
for {set round 1} {$round < $route_rounds && [check_antennas -report_file $run/antenna.rpt] > 0} {incr round} {
  puts "route: global route, antenna repair round $round"
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -output_drc $run/route_drc.rpt -verbose 1
}
check_antennas -report_file $run/antenna.rpt

write_db $run/route.odb
write_def $run/route.def
