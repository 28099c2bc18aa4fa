# constraints of the functional mode and the platform's wire values
set kit ihp
read_sdc [constraints func]
# The flow also times the scan enable, which the functional mode holds at
# 0, so that its tree and the shift paths' hold are built and repaired.
unset_case_analysis [get_ports scan_en]

# The platform's wire values give every via cut a tenth of the technology
# LEF's resistance, which extraction and sign-off use, so the LEF's values
# are put back after them.
set cut_resistance {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend cut_resistance $layer [$layer getResistance]
  }
}
source $platform/setRC.tcl
foreach {layer resistance} $cut_resistance {
  $layer setResistance $resistance
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
