source flow/corners.tcl
source [settings floorplan]
source [settings cts]
source [settings route]
set run $::env(FLOW_RUN)

read_db $run/final.odb
set ::clock_tree_built 1
read_constraints
# The comparison is in the functional mode, so scan_en is held at 0 here even
# where the flow's own constraints leave it free.
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
corner_wires $platform $rc_factors

# The SRAM inputs get their wider hold margin in the clock tree stage only.
# Here the flow's hold matches sign-off's within 0.02 ns at the worst
# endpoints (run record flow_correlation), and a second margin only adds
# buffers in the crowded region above the integrator's RAMs.

set out $::env(CORRELATION)
file mkdir $out

# The same wires for the sign-off timer, nominal and with capacitance scaled
# by each corner's RC factor, as sign-off scales its own extraction.
set rules $platform/IHP_rcx_patterns.rules
extract_corners $rules $rc_factors $out/flow

# endpoints of one check with their worst path, worst first
proc endpoint_slacks {path_delay corner} {
  set worst {}
  set ends [find_timing_paths -path_delay $path_delay -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [sta::time_sta_ui [$end slack]]
    if {[dict exists $worst $pin] && [lindex [dict get $worst $pin] 0] <= $slack} {
      continue
    }
    set start [get_full_name [get_property $end startpoint]]
    dict set worst $pin [list $slack [$end check_role] $start]
  }
  set rows [lmap {pin values} $worst { list $pin {*}$values }]
  lsort -real -index 1 $rows
}

proc write_slacks {file rows} {
  set channel [open $file w]
  puts $channel "endpoint\tslack\tcheck\tstartpoint"
  foreach row $rows {
    lassign $row pin slack role start
    puts $channel [join [list $pin [format %.6f $slack] $role $start] \t]
  }
  close $channel
}

# first rows of the other side's table of the same check, where it is given
proc other_worst {file count} {
  if {$file eq "" || ![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set lines [lrange [split [read -nonewline $channel] \n] 1 $count]
  close $channel
  lmap line $lines { lindex [split $line \t] 0 }
}

set_cmd_units -capacitance fF
set worst_count 20
set other [expr {[info exists ::env(OTHER)] ? $::env(OTHER) : ""}]

# setup at slow, hold at fast, one path in full for each endpoint
foreach {check path_delay corner} {setup max slow hold min fast} {
  set rows [endpoint_slacks $path_delay $corner]
  write_slacks $out/flow_$check.tsv $rows

  set pins [lmap row [lrange $rows 0 [expr {$worst_count - 1}]] { lindex $row 0 }]
  if {$other ne ""} {
    lappend pins {*}[other_worst $out/${other}_$check.tsv $worst_count]
  }
  set paths $out/flow_$check.txt
  close [open $paths w]
  foreach pin [lsort -unique $pins] {
    report_checks -path_delay $path_delay -corner $corner -to $pin \
      -format full_clock_expanded -fields {slew cap input_pins nets fanout} -digits 4 >> $paths
  }
  puts "flow $check worst [format %.6f [lindex $rows 0 1]] ns at [lindex $rows 0 0]"
}
