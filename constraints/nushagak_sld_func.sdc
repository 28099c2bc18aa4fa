set mode func
if {![info exists kit]} {
  set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "ihp"}]
}

source constraints/clocks.sdc

# scan logic idle in normal operation
set_case_analysis 0 [get_ports scan_mode]
# shift disabled in normal operation
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/crossings.sdc
