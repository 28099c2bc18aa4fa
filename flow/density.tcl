source flow/libraries.tcl
source [settings floorplan]
set run $::env(FLOW_RUN)

read_db $run/placed.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / $dbu}]
set core_lly [expr {[$core yMin] / $dbu}]
set core_urx [expr {[$core xMax] / $dbu}]
set core_ury [expr {[$core yMax] / $dbu}]

# region edges from the macros as placed
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
set bottoms [lsort -real [dict keys $rows]]
if {[llength $bottoms] != 4} {
  error "density: expected four rows of macros, found [llength $bottoms]"
}
set south_top [lindex [dict get $rows [lindex $bottoms 0]] 0 1]
set wall_bottom [expr {[lindex $bottoms 1] / $dbu}]
set wall_top [lindex [dict get $rows [lindex $bottoms 2]] 0 1]
set north_bottom [expr {[lindex $bottoms 3] / $dbu}]
set wall_west [tcl::mathfunc::min {*}[lmap entry [dict get $rows [lindex $bottoms 1]] {lindex $entry 0}]]
set channel_a_middle [expr {($wall_top + $north_bottom) / 2.0}]
set channel_b_middle [expr {($south_top + $wall_bottom) / 2.0}]
set strip_west [expr {$core_urx - $east_strip}]

set regions [list \
  north_lanes [list $core_llx $channel_a_middle $strip_west $core_ury] \
  middle_wall_channels [list $wall_west $channel_b_middle $strip_west $channel_a_middle] \
  south_lanes [list $core_llx $core_lly $strip_west $channel_b_middle] \
  west_passage [list $core_llx $channel_b_middle $wall_west $channel_a_middle] \
  east_strip [list $strip_west $core_lly $core_urx $core_ury]]

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

# free area is that of the placement rows, cells are counted by their centre
set report [open $run/density.txt w]
puts $report [format "%-22s %12s %12s %8s" region row_um2 cell_um2 density]
foreach {name box} $regions {
  set free 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set free [expr {$free + [overlap $box [list [expr {[$row_box xMin] / $dbu}] [expr {[$row_box yMin] / $dbu}] [expr {[$row_box xMax] / $dbu}] [expr {[$row_box yMax] / $dbu}]]]}]
  }
  set used 0.0
  lassign $box x1 y1 x2 y2
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2.0 / $dbu}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts $report [format "%-22s %12.0f %12.0f %8.3f" $name $free $used [expr {$free > 0 ? $used / $free : 0}]]
}
close $report
puts [exec cat $run/density.txt]
