set mode shift
if {![info exists kit]} {
  set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "ihp"}]
}

source constraints/clocks.sdc

# scan test holds the bypasses and gate enables open
set_case_analysis 1 [get_ports scan_mode]

# scan_en stays free: the tester switches it between shift and capture in
# step with the scan clock, so it is timed as a scan input and both the
# shift and the capture paths are checked.

source constraints/ports.sdc
source constraints/crossings.sdc
