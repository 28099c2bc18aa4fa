set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set check $::env(CHECK)
set out $::env(CORRELATION)
set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "signoff"}]

# the SRAM has no view at -40 C, so the fast corner takes its -55 C one
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_folder/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $sram_corners $corner].lib
read_def $::env(DEF)

# The SPEF is read before the SDC, so that the port budgets count from the
# extracted clock tree, and again after it, because loads that the SDC sets
# after a SPEF are timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_spef $::env(SPEF)
source flow/level.tcl
read_sdc [constraints func]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# one named path in full, when asked for
if {[info exists ::env(PATH_FROM)]} {
  set_cmd_units -capacitance fF
  report_checks -path_delay [dict get {setup max hold min} $check] \
    -from [get_ports $::env(PATH_FROM)] -to [get_pins $::env(PATH_TO)] \
    -format full_clock_expanded -fields {slew cap input_pins nets fanout} -digits 4 > $out/path_$check.txt
  exit
}

# endpoints with their worst path, worst first
set path_delay [dict get {setup max hold min} $check]
set worst {}
set ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [sta::time_sta_ui [$end slack]]
  if {[dict exists $worst $pin] && [lindex [dict get $worst $pin] 0] <= $slack} {
    continue
  }
  set start [get_full_name [get_property $end startpoint]]
  dict set worst $pin [list $slack [$end check_role] $start]
}
set rows [lsort -real -index 1 [lmap {pin values} $worst { list $pin {*}$values }]]

set channel [open $out/${side}_$check.tsv w]
puts $channel "endpoint\tslack\tcheck\tstartpoint"
foreach row $rows {
  lassign $row pin slack role start
  puts $channel [join [list $pin [format %.6f $slack] $role $start] \t]
}
close $channel

# own worst endpoints and the flow's, one path in full for each
set worst_count 20
set pins [lmap row [lrange $rows 0 [expr {$worst_count - 1}]] { lindex $row 0 }]
set channel [open $out/flow_$check.tsv]
set lines [lrange [split [read -nonewline $channel] \n] 1 $worst_count]
close $channel
lappend pins {*}[lmap line $lines { lindex [split $line \t] 0 }]

set_cmd_units -capacitance fF
set paths $out/${side}_$check.txt
close [open $paths w]
foreach pin [lsort -unique $pins] {
  report_checks -path_delay $path_delay -to $pin \
    -format full_clock_expanded -fields {slew cap input_pins nets fanout} -digits 4 >> $paths
}
puts "$side $check $corner worst [format %.6f [lindex $rows 0 1]] ns at [lindex $rows 0 0]"
