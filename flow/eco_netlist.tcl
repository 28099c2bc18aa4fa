source flow/libraries.tcl
source [settings route]
set run $::env(FLOW_RUN)

# new cells keep clear of other nets' wires on the pin layers, inside the
# cell less this edge (nm), where neighbours' vias may reach
set pin_layers {Metal1 Metal2}
set pin_edge 200
set placement_rounds 10

read_db $::env(ECO_BASE)/final.odb
source $run/patch.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# database objects by their plain names
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}

proc find_net {name} {
  if {![dict exists $::nets $name]} {
    error "eco: no net $name in the base layout"
  }
  return [dict get $::nets $name]
}

# nets whose pins change are routed again
set changed_nets [dict create]
proc mark {net} {
  dict set ::changed_nets [$net getName] $net
}

# new nets and the copied cells
foreach name $eco_nets {
  dict set nets $name [odb::dbNet_create $block $name]
}
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    mark $net
  }
  lappend added $inst
}

# changed register inputs move to the copied cones
set loose {}
foreach register $eco_registers {
  lassign $register inst_name pin net_name
  if {![dict exists $insts $inst_name]} {
    error "eco: no register $inst_name in the base layout"
  }
  set term [[dict get $insts $inst_name] findITerm $pin]
  set old [$term getNet]
  $term disconnect
  $term connect [find_net $net_name]
  mark $old
  mark [find_net $net_name]
  lappend loose $old
}

# Gates that drive nothing now are removed, back through their inputs. An
# antenna diode is no load: it goes with its net.
set removed {}
set loose [lmap net $loose {$net getName}]
while {[llength $loose]} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads {}
  set diodes {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[[$term getInst] getMaster] eq [$db findMaster $antenna_cell]} {
      lappend diodes [$term getInst]
    } else {
      lappend loads $term
    }
  }
  if {[llength $loads] || $driver eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} {
    continue
  }
  foreach term [$gate getITerms] {
    set input [$term getNet]
    if {$input ne "NULL" && [$term isInputSignal]} {
      mark $input
      lappend loose [$input getName]
    }
  }
  foreach inst [concat [list $gate] $diodes] {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset changed_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $removed] removed: [join $removed {, }]"

# a copied cell joins the placement group of a cell that it drives
foreach inst [lreverse $added] {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    foreach other [[$term getNet] getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
    }
  }
}

# New cells go to free sites beside the cells that they connect, the chain
# of copied cells in order. Every other cell is locked while they are
# legalized, so that none moves.
remove_fillers
foreach inst $added {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    error "eco: [$inst getName] connects no placed cell"
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}

# Every wire stays where it is, so a new cell must not sit under a Metal1 or
# Metal2 wire of another net, or the router finds no access to its pins.
# Such a site is blocked and the cell legalized again.
set seeds [dict create]
set reach 100000
set window {}
foreach inst $added {
  dict set seeds $inst [$inst getLocation]
  lassign [$inst getLocation] x y
  set near [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  if {![llength $window]} {
    set window $near
  } else {
    set window [list [expr {min([lindex $window 0], [lindex $near 0])}] [expr {min([lindex $window 1], [lindex $near 1])}] \
      [expr {max([lindex $window 2], [lindex $near 2])}] [expr {max([lindex $window 3], [lindex $near 3])}]]
  }
}
lassign $window window_left window_bottom window_right window_top
set wires {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $pin_layers} {
      continue
    }
    set box [$shape getBox]
    if {[$box xMax] > $window_left && [$box xMin] < $window_right && [$box yMax] > $window_bottom && [$box yMin] < $window_top} {
      lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set blockages {}
for {set round 1} {$round <= $placement_rounds} {incr round} {
  detailed_placement
  set covered {}
  foreach inst $added {
    set box [$inst getBBox]
    set left [expr {[$box xMin] + $pin_edge}]
    set right [expr {[$box xMax] - $pin_edge}]
    foreach wire $wires {
      lassign $wire x0 y0 x1 y1
      if {$x0 < $right && $x1 > $left && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend covered $inst
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
  }
  puts "eco: placement round $round, [llength $covered] new cells under wires"
  if {![llength $covered]} {
    break
  }
  foreach inst $covered {
    $inst setLocation {*}[dict get $seeds $inst]
    $inst setPlacementStatus PLACED
  }
}
if {[llength $covered]} {
  error "eco: [llength $covered] new cells still under wires after $placement_rounds rounds"
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# the changed nets lose their wires; the route stage draws them again
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set file [open $run/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] \n]
close $file
set file [open $run/removed_cells.txt w]
puts $file [join [lsort $removed] \n]
close $file
set file [open $run/patched_cells.txt w]
puts $file [join [lmap inst $added {$inst getName}] \n]
close $file
set file [open $run/added_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file "[$inst getName] [[$inst getMaster] getName] $x $y"
}
close $file

write_db $run/eco_netlist.odb
write_def $run/eco_netlist.def
