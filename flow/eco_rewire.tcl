source flow/libraries.tcl
set run $::env(FLOW_RUN)

# The metal-only change: the patch's gates are the spares that the binding
# chose, so no cell is created, moved, resized or removed. Only pins move
# from net to net, and the nets whose pins change lose their wires for the
# route stage.
read_db $::env(ECO_BASE)/final.odb
source $run/patch.tcl
source $run/bind.tcl

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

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

proc find_inst {name} {
  if {![dict exists $::insts $name]} {
    error "eco: no instance $name in the base layout"
  }
  return [dict get $::insts $name]
}

set changed_nets [dict create]
proc mark {net} {
  dict set ::changed_nets [$net getName] $net
}

# new nets of the patch
foreach name $eco_nets {
  dict set nets $name [odb::dbNet_create $block $name]
}

# Each bound spare leaves dont_touch, and so do the tie nets that its
# inputs leave or join; the ties take it again below. Unused spares keep it.
set tie_nets {}
set bound {}
foreach binding $eco_bindings {
  lassign $binding name cell pins
  set inst [find_inst $name]
  if {![regexp {^spare_[a-z][0-9]{2}_[a-z0-9]+$} $name] || ![$inst isFixed]} {
    error "eco: $name is not a fixed spare"
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "eco: $name has no pin $pin"
    }
    set net [find_net $net_name]
    set old [$term getNet]
    if {$old eq $net} {
      continue
    }
    if {$old ne "NULL"} {
      if {![regexp {^spare_[a-z][0-9]{2}_tie(lo|hi)[0-9]_out$} [$old getName]]} {
        error "eco: $name/$pin is on [$old getName], not on a spare tie"
      }
      $old setDoNotTouch 0
      lappend tie_nets $old
      $term disconnect
      mark $old
    }
    if {[regexp {^spare_[a-z][0-9]{2}_tie(lo|hi)[0-9]_out$} $net_name]} {
      $net setDoNotTouch 0
      lappend tie_nets $net
    }
    $term connect $net
    mark $net
  }
  lappend bound $name
}

# changed register inputs move to the bound cones
set loose {}
foreach register $eco_registers {
  lassign $register inst_name pin net_name
  set term [[find_inst $inst_name] findITerm $pin]
  set old [$term getNet]
  $term disconnect
  $term connect [find_net $net_name]
  mark $old
  mark [find_net $net_name]
  lappend loose $old
}

# A gate that drives nothing now stays in place with its inputs on their
# nets; its output leaves the net, and the net, with no pin left, goes.
set removed_nets {}
set dead {}
foreach net $loose {
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} {
    continue
  }
  lappend dead [[$driver getInst] getName]
  $driver disconnect
  lappend removed_nets [$net getName]
  dict unset changed_nets [$net getName]
  odb::dbNet_destroy $net
}

foreach net [lsort -unique $tie_nets] {
  $net setDoNotTouch 1
}
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
puts "eco: [llength $bound] spares bound, [llength [lsort -unique $tie_nets]] tie nets changed"
puts "eco: [llength $dead] gates drive nothing now: [join $dead {, }]"
puts "eco: [llength $removed_nets] nets removed, [dict size $changed_nets] nets whose pins change"
puts "eco: nets goal [expr {[dict size $changed_nets] + [llength $removed_nets]}]"

# the changed nets lose their wires; the route stage draws them again
source flow/eco_wire.tcl
puts "eco: wire of the changed nets in the base: [wire_by_layer [dict values $changed_nets]]"
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set file [open $run/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] \n]
close $file
set file [open $run/removed_nets.txt w]
puts $file [join [lsort $removed_nets] \n]
close $file
set file [open $run/dead_gates.txt w]
puts $file [join [lsort $dead] \n]
close $file
set file [open $run/patched_cells.txt w]
puts $file [join $bound \n]
close $file

write_db $run/eco_netlist.odb
write_def $run/eco_netlist.def
