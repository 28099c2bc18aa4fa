set mode shift
if {![info exists kit]} {
  set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "ihp"}]
}

source constraints/clocks.sdc

# scan test holds the bypasses and gate enables open
set_case_analysis 1 [get_ports scan_mode]
# chains shift on every core clock
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.sdc
source constraints/crossings.sdc
