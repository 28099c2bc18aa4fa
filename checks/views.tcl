set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(VIEWS)
source flow/level.tcl
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set failures 0

proc verdict {pass text} {
  global failures
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# ports and reference map each name to its direction
proc compare_ports {view ports reference} {
  set missing {}
  set wrong {}
  foreach {name direction} $reference {
    if {![dict exists $ports $name]} {
      lappend missing $name
    } elseif {[dict get $ports $name] ne $direction} {
      lappend wrong "$name [dict get $ports $name]"
    }
  }
  set extra [lmap name [dict keys $ports] {
    if {[dict exists $reference $name]} continue
    set name
  }]
  verdict [expr {![llength $missing]}] "$view: [expr {[dict size $reference] - [llength $missing]}] of [dict size $reference] ports[expr {[llength $missing] ? ", missing $missing" : ""}]"
  verdict [expr {![llength $wrong]}] "$view: port directions[expr {[llength $wrong] ? ", wrong on $wrong" : ""}]"
  verdict [expr {![llength $extra]}] "$view: no extra ports[expr {[llength $extra] ? ", found $extra" : ""}]"
}

# netlist against the kit's cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
define_corners {*}$corners
foreach corner $corners sram_corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner.lib
  read_liberty -corner $corner $sram_folder/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
}
read_verilog $views/$design.v
link_design $top
set block [ord::get_db_block]
set unmapped [lmap instance [$block getInsts] {
  if {[sta::find_liberty_cell [[$instance getMaster] getName]] ne ""} continue
  $instance getName
}]
verdict [expr {![llength $unmapped]}] "netlist: [llength [$block getInsts]] instances, [llength $unmapped] without a kit cell"

set reference {}
foreach bterm [$block getBTerms] {
  dict set reference [$bterm getName] [string tolower [$bterm getIoType]]
}
verdict [expr {[dict size $reference] > 0}] "netlist: [dict size $reference] ports"

# The final database is flat, so each netlist must hold the block's module
# alone. A second module, such as the core under the four-lane top, could
# clash with a module of the same name in the chip's netlist.
foreach file [list $views/$design.v $views/${design}_power.v] {
  set modules {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(;]+)} $line -> name]} {
      lappend modules $name
    }
  }
  close $stream
  verdict [expr {$modules eq [list $top]}] \
    "[file tail $file]: [llength $modules] module[expr {[llength $modules] == 1 ? "" : "s"}] ([join $modules {, }])[expr {$modules eq [list $top] ? "" : ", not $top alone"}]"
}

# each mode's constraints name this design and only objects of its netlist
foreach mode {func shift} {
  set stream [open $views/${design}_$mode.sdc]
  set text [read $stream]
  close $stream
  set current [expr {[regexp -line {^current_design\s+(\S+)} $text -> name] ? $name : "none"}]
  verdict [expr {$current eq $top}] "$mode SDC: current design $current[expr {$current eq $top ? "" : ", not $top"}]"
  set names 0
  set missing {}
  foreach {- kind list} [regexp -all -inline {get_(ports|pins|cells|nets)\s+\{([^\}]*)\}} $text] {
    foreach name $list {
      incr names
      if {![llength [get_$kind -quiet $name]]} {
        lappend missing $name
      }
    }
  }
  verdict [expr {$names && ![llength $missing]}] \
    "$mode SDC: $names object names, [llength $missing] not in the netlist[expr {[llength $missing] ? ", such as [lrange [lsort -unique $missing] 0 2]" : ""}]"
}

# parasitics of every corner on the netlist; a driver whose net reaches no
# other pin has no wire to extract
foreach corner $corners {
  read_spef -name $corner -corner $corner $views/${design}_$corner.spef
  sta::with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
  if {[regexp -all {Found \d+ (partially )?unannotated drivers} $text] != 2} {
    verdict 0 "$corner SPEF: annotation report not understood: $text"
    continue
  }
  set unannotated {}
  set dangling 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq ""} {
      lappend unannotated $name
    } elseif {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr dangling
    } else {
      lappend unannotated $name
    }
  }
  verdict [expr {![llength $unannotated]}] \
    "$corner SPEF: [llength $unannotated] driven nets without parasitics[expr {[llength $unannotated] ? ", such as [lrange $unannotated 0 4]" : ""}] ($dangling unloaded drivers left out)"
}

# The final DEF as the abstract must show it: die area, pin shapes placed,
# the metal layers that carry wiring, and every TopMetal2 wire with its net.
proc place_rect {rect orient x y} {
  set corners {}
  foreach {u v} $rect {
    switch $orient {
      N {lappend corners $u $v}
      S {lappend corners [expr {-$u}] [expr {-$v}]}
      E {lappend corners $v [expr {-$u}]}
      W {lappend corners [expr {-$v}] $u}
      FN {lappend corners [expr {-$u}] $v}
      FS {lappend corners $u [expr {-$v}]}
      FE {lappend corners $v $u}
      FW {lappend corners [expr {-$v}] [expr {-$u}]}
    }
  }
  lassign $corners x1 y1 x2 y2
  list [expr {min($x1, $x2) + $x}] [expr {min($y1, $y2) + $y}] [expr {max($x1, $x2) + $x}] [expr {max($y1, $y2) + $y}]
}

proc read_layout {file} {
  set layout [dict create units 0 die {} pins {} wired {} top_wires {} signal_top_wires 0]
  set section ""
  set net ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        dict set layout units $units
      } elseif {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x1 y1 x2 y2]} {
        dict set layout die [list $x1 $y1 $x2 $y2]
      } else {
        regexp {^(PINS|SPECIALNETS|NETS) } $line -> section
      }
      continue
    }
    if {[regexp {^END (PINS|SPECIALNETS|NETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "PINS"} {
      if {[regexp {^\s*- (\S+)} $line -> pin]} {
        dict set layout pins $pin {}
        set shapes {}
      } elseif {[regexp {^\s*\+ PORT} $line]} {
        set shapes {}
      } elseif {[regexp {\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> layer x1 y1 x2 y2]} {
        lappend shapes [list $layer [list $x1 $y1 $x2 $y2]]
      }
      if {[regexp {\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> x y orient]} {
        set placed [dict get $layout pins $pin]
        foreach shape $shapes {
          lappend placed [list [lindex $shape 0] [place_rect [lindex $shape 1] $orient $x $y]]
        }
        dict set layout pins $pin $placed
        set shapes {}
      }
      continue
    }
    regexp {^\s*- (\S+)} $line -> net
    if {![regexp {(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)(?:\s+(\d+))?(.*)$} $line -> layer width rest]} continue
    dict set layout wired $layer 1
    if {$layer ne "TopMetal2"} continue
    if {$section eq "NETS"} {
      dict incr layout signal_top_wires
      continue
    }
    set points [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)} $rest]
    if {[llength $points] != 6} {
      dict lappend layout top_wires [list $net {}]
      continue
    }
    lassign $points - x1 y1 - x2 y2
    if {$x2 eq "*"} {set x2 $x1}
    if {$y2 eq "*"} {set y2 $y1}
    set half [expr {$width / 2}]
    if {$y1 == $y2} {
      set rect [list [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]]
    } else {
      set rect [list [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]]
    }
    dict lappend layout top_wires [list $net $rect]
  }
  close $stream
  return $layout
}

proc inside {rect outer} {
  lassign $rect x1 y1 x2 y2
  lassign $outer u1 v1 u2 v2
  expr {$x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2}
}

# whether the rectangles together cover the area, on a grid of their own edges
proc covers {rects area} {
  lassign $area x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach rect $rects {
    lassign $rect u1 v1 u2 v2
    if {$u1 > $x1 && $u1 < $x2} {lappend xs $u1}
    if {$u2 > $x1 && $u2 < $x2} {lappend xs $u2}
    if {$v1 > $y1 && $v1 < $y2} {lappend ys $v1}
    if {$v2 > $y1 && $v2 < $y2} {lappend ys $v2}
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set cell [list [lindex $xs [expr {$i - 1}]] [lindex $ys [expr {$j - 1}]] [lindex $xs $i] [lindex $ys $j]]
      set hit 0
      foreach rect $rects {
        if {[inside $cell $rect]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return 0
      }
    }
  }
  return 1
}

# abstract
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $top]
set layout {}
if {![info exists ::env(LAYOUT_DEF)] || ![file readable $::env(LAYOUT_DEF)]} {
  verdict 0 "LEF: no final DEF to hold the abstract to (LAYOUT_DEF)"
} else {
  set layout [read_layout $::env(LAYOUT_DEF)]
}
if {$master eq "NULL"} {
  verdict 0 "LEF: no macro $top"
} else {
  set ports {}
  set supplies {}
  set lef_shapes {}
  set scale 1
  if {$layout ne ""} {
    set scale [expr {double([dict get $layout units]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  }
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {round($value * $scale)}
        }]]
      }
    }
    dict set lef_shapes [$mterm getName] [lsort $shapes]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    } else {
      dict set ports [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  compare_ports LEF $ports $reference
  foreach supply {VDD VSS} {
    verdict [expr {[dict exists $supplies $supply] && [dict get $supplies $supply] eq "TopMetal2"}] \
      "LEF: $supply on [expr {[dict exists $supplies $supply] ? [dict get $supplies $supply] : "no layer"}]"
  }

  if {$layout ne ""} {
    set die [dict get $layout die]
    set units [dict get $layout units]
    set size [lmap value [list [$master getWidth] [$master getHeight]] {expr {round($value * $scale)}}]
    set die_size [list [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]
    verdict [expr {$size eq $die_size && [lrange $die 0 1] eq {0 0}}] \
      "LEF: size [join [lmap value $size {format %.2f [expr {double($value) / $units}]}] { by }] um, die area of the DEF [join [lmap value $die {format %.2f [expr {double($value) / $units}]}] { }]"

    # each pin's layers and shapes, placed as the DEF places them
    set differing {}
    set signal_pins 0
    dict for {name shapes} $lef_shapes {
      if {![dict exists $layout pins $name]} {
        lappend differing "$name not in the DEF"
        continue
      }
      set placed [lsort [dict get $layout pins $name]]
      if {$shapes ne $placed} {
        lappend differing "$name [lsort -unique [lmap shape $shapes {lindex $shape 0}]] in the LEF, [lsort -unique [lmap shape $placed {lindex $shape 0}]] in the DEF"
      }
      if {![dict exists $supplies $name]} {
        incr signal_pins
      }
    }
    verdict [expr {![llength $differing]}] \
      "LEF: pin layers and shapes of $signal_pins signal and [dict size $supplies] supply pins as in the DEF[expr {[llength $differing] ? ", not for [lrange $differing 0 4]" : ""}]"

    # TopMetal2 is left open, so the DEF may hold nothing there but the supply pins
    set stray {}
    foreach wire [dict get $layout top_wires] {
      lassign $wire net rect
      if {$rect eq "" || ![dict exists $lef_shapes $net]} {
        lappend stray "$net $rect"
        continue
      }
      set covered 0
      foreach shape [dict get $lef_shapes $net] {
        if {[lindex $shape 0] eq "TopMetal2" && [inside $rect [lindex $shape 1]]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend stray "$net $rect"
      }
    }
    verdict [expr {![llength $stray] && [dict get $layout signal_top_wires] == 0}] \
      "LEF: [llength [dict get $layout top_wires]] TopMetal2 wires of the DEF lie in supply pins, [dict get $layout signal_top_wires] signal wires there[expr {[llength $stray] ? ", outside: [lrange $stray 0 4]" : ""}]"

    # every layer that the cells, the SRAMs or the wiring use, below TopMetal2
    set used [dict keys [dict get $layout wired]]
    foreach instance [$block getInsts] {
      set cell_master [$instance getMaster]
      if {[info exists seen([$cell_master getName])]} continue
      set seen([$cell_master getName]) 1
      foreach box [$cell_master getObstructions] {
        lappend used [[$box getTechLayer] getName]
      }
      foreach mterm [$cell_master getMTerms] {
        foreach pin [$mterm getMPins] {
          foreach box [$pin getGeometry] {
            lappend used [[$box getTechLayer] getName]
          }
        }
      }
    }
    set routing [lmap layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      $layer getName
    }]
    set needed [lmap layer $routing {
      if {$layer eq "TopMetal2" || $layer ni $used} continue
      set layer
    }]
    set obstructions {}
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {round($value * $scale)}
      }]
    }
    set open_layers [lmap layer $needed {
      if {[dict exists $obstructions $layer] && [covers [dict get $obstructions $layer] $die]} continue
      set layer
    }]
    verdict [expr {[llength $needed] && ![llength $open_layers]}] \
      "LEF: obstructions cover the outline on [join $needed {, }][expr {[llength $open_layers] ? ", not on [join $open_layers {, }]" : ""}]"
  }
}

# timing models: ports, then the arcs read as text
proc arc_sizes {file} {
  set sizes {}
  set pin ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set related ""
      set type combinational
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {$pin ne "" && $related ne "" && [regexp {^\s*(values\s*\()?\s*"([^"]*)"} $line -> head numbers]} {
      set key "$pin $related $type"
      foreach number [split $numbers ,] {
        set size [expr {abs($number)}]
        if {![dict exists $sizes $key] || $size > [dict get $sizes $key]} {
          dict set sizes $key $size
        }
      }
    }
  }
  close $stream
  return $sizes
}

foreach corner $corners {
  set file $views/${design}_$corner.lib
  read_liberty -corner $corner $file
  set library [sta::find_liberty ${design}_$corner]
  if {$library eq "NULL" || $library eq ""} {
    verdict 0 "$corner Liberty: no library ${design}_$corner"
    continue
  }
  set cell [$library find_liberty_cell $top]
  if {$cell eq "NULL" || $cell eq ""} {
    verdict 0 "$corner Liberty: no cell $top"
    continue
  }
  set ports {}
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      dict set supplies [$port name] [sta::liberty_port_direction $port]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set ports [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set ports [$port name] [sta::liberty_port_direction $port]
    }
  }
  $iterator finish
  verdict [expr {$supplies eq {VDD power VSS ground}}] "$corner Liberty: supplies $supplies"
  compare_ports "$corner Liberty" $ports $reference
  set arcs($corner) [arc_sizes $file]
}

# the slow view's constraints and delays outgrow the fast view's
if {[array size arcs] == [llength $corners]} {
  foreach type {setup_rising hold_rising rising_edge} {
    set keys [lmap key [dict keys $arcs(slow_1p08V_125C)] {
      if {[lindex $key 2] ne $type} continue
      set key
    }]
    set reversed {}
    foreach key $keys {
      set slow [dict get $arcs(slow_1p08V_125C) $key]
      set fast [expr {[dict exists $arcs(fast_1p32V_m40C) $key] ? [dict get $arcs(fast_1p32V_m40C) $key] : "none"}]
      if {$fast eq "none" || $slow <= $fast} {
        lappend reversed "$key $slow $fast"
      }
    }
    verdict [expr {[llength $keys] && ![llength $reversed]}] \
      "Liberty: [llength $keys] $type arcs, slow over fast[expr {[llength $reversed] ? ", not on [lrange $reversed 0 4]" : ""}]"
  }
}

puts "[expr {$failures ? "VIEWS FAIL, $failures failed" : "VIEWS PASS"}]"
exit [expr {$failures ? 1 : 0}]
