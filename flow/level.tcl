# the level being built; a level's own settings stand in flow/settings/LEVEL
# and take the place of the shared file of the same name
set design [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "nushagak_sld"}]

# the top module and cell, which a speed grade shares with its level
set top [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : $design}]

proc settings {stage} {
  set own flow/settings/$::design/$stage.tcl
  if {[file exists $own]} {
    return $own
  }
  return flow/settings/$stage.tcl
}

# a level's own constraints of a mode, where it has them
proc constraints {mode} {
  set own constraints/${::design}_$mode.sdc
  if {[file exists $own]} {
    return $own
  }
  return constraints/nushagak_sld_$mode.sdc
}
