source flow/libraries.tcl
source [settings floorplan]
source [settings spares]
set run $::env(FLOW_RUN)

read_db $run/scan_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

# macros as placed, grown by their halo
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set rows [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [um [$box yMax]]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set bottoms [lsort -integer [dict keys $rows]]
if {[llength $bottoms] != 4} {
  error "spares: expected four rows of macros, found [llength $bottoms]"
}
set channels [list \
  a [list [lindex [dict get $rows [lindex $bottoms 2]] 0] [um [lindex $bottoms 3]]] \
  b [list [lindex [dict get $rows [lindex $bottoms 0]] 0] [um [lindex $bottoms 1]]]]

# Where the crossings between the channels turn round the ends of the wall,
# global routing is tightest (run record route_overflow). A cluster there
# pushes cells into those corners, so none stands within the clearance.
set wall_corners {}
foreach bottom [lrange $bottoms 1 2] {
  set boxes [lmap box $macro_boxes {expr {[lindex $box 1] == [um $bottom] ? $box : [continue]}}]
  set west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  lassign [lindex $boxes 0] - low - high
  lappend wall_corners $west $low $west $high $east $low $east $high
}

proc near_wall_end {x y} {
  foreach {corner_x corner_y} $::wall_corners {
    if {abs($x - $corner_x) < $::spare_corner_clearance && abs($y - $corner_y) < $::spare_corner_clearance} {
      return 1
    }
  }
  return 0
}

proc in_macro {x y grow} {
  foreach box $::macro_boxes {
    lassign $box llx lly urx ury
    if {$x > $llx - $grow && $x < $urx + $grow && $y > $lly - $grow && $y < $ury + $grow} {
      return 1
    }
  }
  return 0
}

# Two staggered rows along each channel. With rows a in from the channel's
# edges and clusters p apart, the edge costs a + p/2 and the middle between
# the rows (h - 2a + p/2) / 2, and both equal the reach when a = (h - reach) / 3.
set reach $spare_layout_reach
set sites {}
set width [expr {$core_urx - $core_llx}]
dict for {channel edges} $channels {
  lassign $edges low high
  set height [expr {$high - $low}]
  set inset [expr {($height - $reach) / 3.0}]
  set count [expr {int(ceil($width / (2.0 * ($reach - $inset))))}]
  set pitch [expr {$width / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend sites [list [expr {$core_llx + $pitch * ($index + 0.5)}] [expr {$low + $inset}]]
  }
  for {set index 0} {$index <= $count} {incr index} {
    set x [expr {min(max($core_llx + $pitch * $index, $core_llx + $spare_macro_clearance), $core_urx - $spare_macro_clearance)}]
    lappend sites [list $x [expr {$high - $inset}]]
  }
  puts [format "spares: channel %s, %.1f um high, rows %.1f um in, %d and %d clusters %.1f um apart" \
    $channel $height $inset $count [expr {$count + 1}] $pitch]
}
set sites [lmap site $sites {
  lassign $site x y
  while {[near_wall_end $x $y]} {
    set x [expr {$x < ($core_llx + $core_urx) / 2 ? $x + $spare_bin : $x - $spare_bin}]
  }
  list $x $y
}]
set row_sites [llength $sites]

# The rest is covered where the global placement put cells, or where the
# ports will take their buffers, with a margin for the cells that the tree
# and the repairs add later. Areas that stay empty, such as the west passage
# beside an SRAM row, get no cluster.
proc covered {x y} {
  foreach site $::sites {
    if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) <= $::reach} {
      return 1
    }
  }
  return 0
}
proc bin {value origin} {
  expr {int(floor(($value - $origin) / $::spare_bin))}
}
array set used {}
proc mark {x y margin} {
  set low_column [bin [expr {$x - $margin}] $::core_llx]
  set high_column [bin [expr {$x + $margin}] $::core_llx]
  set low_line [bin [expr {$y - $margin}] $::core_lly]
  set high_line [bin [expr {$y + $margin}] $::core_lly]
  for {set line $low_line} {$line <= $high_line} {incr line} {
    for {set column $low_column} {$column <= $high_column} {incr column} {
      set ::used($column,$line) 1
    }
  }
}
set marked_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  mark [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $spare_cell_margin
  incr marked_cells
}
foreach port [$block getBTerms] {
  set box [$port getBBox]
  mark [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $spare_port_margin
}

# The west passage and the east strip beside the wall carry the crossings
# between the channels, whose repair buffers come after this stage.
set wall_low [um [lindex $bottoms 1]]
set wall_high [lindex [dict get $rows [lindex $bottoms 2]] 0]
set macro_west [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set macro_east [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
foreach {low high} [list $core_llx $macro_west $macro_east $core_urx] {
  for {set y $wall_low} {$y <= $wall_high} {set y [expr {$y + $spare_bin}]} {
    for {set x $low} {$x <= $high} {set x [expr {$x + $spare_bin}]} {
      mark $x $y 0.0
    }
  }
}
set open {}
for {set y [expr {$core_lly + $spare_sample / 2}]} {$y < $core_ury} {set y [expr {$y + $spare_sample}]} {
  for {set x [expr {$core_llx + $spare_sample / 2}]} {$x < $core_urx} {set x [expr {$x + $spare_sample}]} {
    if {[info exists used([bin $x $core_llx],[bin $y $core_lly])] && ![in_macro $x $y $spare_gap_clearance] && ![covered $x $y]} {
      lappend open [list $x $y]
    }
  }
}
puts "spares: [llength $open] sample points beyond the rows' reach"

# Clusters are added one at a time, each at the candidate site that reaches
# the most open points, until none is left. Candidates lie on a coarser grid
# clear of the macros, and each open point keeps the list of those in reach.
# A point counts the more, the fewer candidates reach it, so that corners
# are taken first rather than left to a cluster of their own.
set step [expr {4 * $spare_sample}]
set columns [expr {int(($core_urx - $core_llx - 2 * $spare_macro_clearance) / $step) + 1}]
set lines [expr {int(($core_ury - $core_lly - 2 * $spare_macro_clearance) / $step) + 1}]
array set usable {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_llx + $spare_macro_clearance + $column * $step}]
    set y [expr {$core_lly + $spare_macro_clearance + $line * $step}]
    set usable($column,$line) [expr {![in_macro $x $y $spare_macro_clearance] && ![near_wall_end $x $y]}]
  }
}
array set reached {}
array set reach_count {}
set span [expr {int($reach / $step) + 1}]
set point_index 0
foreach point $open {
  lassign $point px py
  set near_column [expr {int(round(($px - $core_llx - $spare_macro_clearance) / $step))}]
  set near_line [expr {int(round(($py - $core_lly - $spare_macro_clearance) / $step))}]
  set list {}
  for {set line [expr {$near_line - $span}]} {$line <= $near_line + $span} {incr line} {
    for {set column [expr {$near_column - $span}]} {$column <= $near_column + $span} {incr column} {
      if {![info exists usable($column,$line)] || !$usable($column,$line)} {
        continue
      }
      set x [expr {$core_llx + $spare_macro_clearance + $column * $step}]
      set y [expr {$core_lly + $spare_macro_clearance + $line * $step}]
      if {abs($x - $px) + abs($y - $py) <= $reach} {
        lappend list $column,$line
      }
    }
  }
  if {![llength $list]} {
    error "spares: no candidate site reaches the open point $px $py"
  }
  set weight [expr {1.0 / [llength $list]}]
  foreach key $list {
    if {![info exists reach_count($key)]} {
      set reach_count($key) 0.0
    }
    set reach_count($key) [expr {$reach_count($key) + $weight}]
  }
  set reached($point_index) $list
  incr point_index
}
set left [array names reached]
while {[llength $left]} {
  set best {}
  set best_count 0.0
  foreach key [lsort -dictionary [array names reach_count]] {
    if {$reach_count($key) > $best_count} {
      set best $key
      set best_count $reach_count($key)
    }
  }
  if {$best_count <= 0.0} {
    error "spares: [llength $left] open points that no remaining candidate site reaches"
  }
  lassign [split $best ,] column line
  set bx [expr {$core_llx + $spare_macro_clearance + $column * $step}]
  set by [expr {$core_lly + $spare_macro_clearance + $line * $step}]
  lappend sites [list $bx $by]
  set still {}
  foreach point_index $left {
    if {$best in $reached($point_index)} {
      set weight [expr {1.0 / [llength $reached($point_index)]}]
      foreach key $reached($point_index) {
        if {[info exists reach_count($key)]} {
          set reach_count($key) [expr {$reach_count($key) - $weight}]
        }
      }
    } else {
      lappend still $point_index
    }
  }
  set left $still
  foreach key [array names reach_count] {
    lassign [split $key ,] column line
    set x [expr {$core_llx + $spare_macro_clearance + $column * $step}]
    set y [expr {$core_lly + $spare_macro_clearance + $line * $step}]
    if {$reach_count($key) < 1e-9 || abs($x - $bx) + abs($y - $by) < $spare_spacing} {
      unset reach_count($key)
    }
  }
}

# A cluster whose open points all lie in reach of others is taken out again,
# the last added first.
set extra [lrange $sites $row_sites end]
array set holders {}
set point_index 0
foreach point $open {
  set holders($point_index) 0
  foreach site $extra {
    if {abs([lindex $site 0] - [lindex $point 0]) + abs([lindex $site 1] - [lindex $point 1]) <= $reach} {
      incr holders($point_index)
    }
  }
  incr point_index
}
set kept {}
foreach site [lreverse $extra] {
  lassign $site sx sy
  set mine {}
  set needed 0
  set point_index 0
  foreach point $open {
    if {abs($sx - [lindex $point 0]) + abs($sy - [lindex $point 1]) <= $reach} {
      lappend mine $point_index
      if {$holders($point_index) < 2} {
        set needed 1
      }
    }
    incr point_index
  }
  if {$needed} {
    lappend kept $site
  } else {
    foreach point_index $mine {
      incr holders($point_index) -1
    }
  }
}
set sites [concat [lrange $sites 0 [expr {$row_sites - 1}]] [lreverse $kept]]
puts "spares: $row_sites clusters in the channel rows, [expr {[llength $sites] - $row_sites}] beyond them"

# cluster layout: register and larger gates in the lower row, the rest and
# the ties in the upper one
set placement_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend placement_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set row_bottoms [lsort -integer [dict keys $placement_rows]]
set row_height [[$db findMaster sg13g2_inv_1] getHeight]
set lower_roles {flop mux xor o21ai a21oi}

# the row segment at a height that holds a span from x, and its sites
proc row_at {bottom x width} {
  foreach segment [dict get $::placement_rows $bottom] {
    lassign $segment low high orient spacing
    set start [expr {$low + (($x - $low + $spacing - 1) / $spacing) * $spacing}]
    if {$start >= $low && $start + $width <= $high} {
      return [list $bottom $start $orient]
    }
  }
  error "spares: no row at [um $bottom] um holds [um $width] um from [um $x] um"
}

proc place_at {inst bottom x orient} {
  $inst setOrient $orient
  $inst setLocation $x $bottom
  $inst setPlacementStatus FIRM
  expr {$x + [[$inst getMaster] getWidth]}
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set area 0.0
set letters abcdefghijklmnopqrstuvwxyz
set index 0
foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
  lassign $site x y
  set cluster [format %s%02d [string index $letters [expr {$index / 100}]] [expr {$index % 100}]]
  incr index

  # the two placement rows nearest the site's centre
  set target [expr {round(($y * $dbu)) - $row_height}]
  set nearest 0
  for {set row 0} {$row < [llength $row_bottoms] - 1} {incr row} {
    if {abs([lindex $row_bottoms $row] - $target) < abs([lindex $row_bottoms $nearest] - $target)} {
      set nearest $row
    }
  }
  set lower [lindex $row_bottoms $nearest]
  set upper [lindex $row_bottoms [expr {$nearest + 1}]]

  set cells {}
  foreach {role master_name} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_$role]
    dict set cells $role $inst
  }
  set ties {}
  foreach {role master_name pin} $spare_ties {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_$role]
    set net [odb::dbNet_create $block spare_${cluster}_${role}_out]
    [$inst findITerm $pin] connect $net
    lappend ties $net
    dict set cells $role $inst
  }

  # inputs to the ties in turn; outputs stay open
  set tie 0
  dict for {role inst} $cells {
    if {[string match tie* $role]} {
      continue
    }
    foreach term [$inst getITerms] {
      set pin [$term getMTerm]
      if {[$pin getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND}} {
        $term connect [lindex $ties [expr {$tie % [llength $ties]}]]
        incr tie
      }
    }
  }

  set half_width [expr {round(14.0 * $dbu)}]
  set start [expr {round($x * $dbu) - $half_width}]
  lassign [row_at $lower $start [expr {2 * $half_width}]] lower_y lower_x lower_orient
  lassign [row_at $upper $start [expr {2 * $half_width}]] upper_y upper_x upper_orient
  dict for {role inst} $cells {
    if {$role in $lower_roles} {
      set lower_x [place_at $inst $lower_y $lower_x $lower_orient]
    } else {
      set upper_x [place_at $inst $upper_y $upper_x $upper_orient]
    }
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$role ne "flop"} {
      set_dont_touch $inst
    }
  }
  foreach net $ties {
    set_dont_touch $net
  }
}
puts [format "spares: %d clusters, %.1f um2" $index $area]

write_db $run/spares.odb
write_def $run/spares.def
