# the level being built; a level's own settings stand in flow/settings/LEVEL
# and take the place of the shared file of the same name
set design [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "nushagak_sld"}]

proc settings {stage} {
  set own flow/settings/$::design/$stage.tcl
  if {[file exists $own]} {
    return $own
  }
  return flow/settings/$stage.tcl
}
