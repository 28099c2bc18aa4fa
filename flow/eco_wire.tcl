# wire of a list of nets by layer, in um, from the centre lines of their
# segments, and their vias
proc wire_by_layer {nets} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set lengths [dict create]
  set vias 0
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        incr vias
        continue
      }
      set box [$shape getBox]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  set parts {}
  set total 0
  foreach layer [lsort [dict keys $lengths]] {
    set um [expr {[dict get $lengths $layer] / double($scale)}]
    set total [expr {$total + $um}]
    lappend parts [format "%s %.0f" $layer $um]
  }
  return [format "%.0f um (%s), %d vias" $total [join $parts {, }] $vias]
}

# the least slack of a list of path ends, one from each path group
proc worst_slack {ends} {
  if {![llength $ends]} {
    error "eco: no timed path"
  }
  return [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
}
