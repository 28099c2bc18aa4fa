set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(VIEWS)
set design nushagak_sld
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
link_design $design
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

# abstract
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  verdict 0 "LEF: no macro $design"
} else {
  set ports {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap box [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]] {
        [$box getTechLayer] getName
      }]]
      dict set supplies [$mterm getName] $layers
    } else {
      dict set ports [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  compare_ports LEF $ports $reference
  foreach supply {VDD VSS} {
    verdict [expr {[dict exists $supplies $supply] && [dict get $supplies $supply] eq "TopMetal2"}] \
      "LEF: $supply on [expr {[dict exists $supplies $supply] ? [dict get $supplies $supply] : "no layer"}]"
  }
  set covered [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  set open_layers [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer in $covered} continue
    set layer
  }]
  verdict [expr {![llength $open_layers]}] "LEF: obstructions on $covered"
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
  set cell [$library find_liberty_cell $design]
  if {$cell eq "NULL" || $cell eq ""} {
    verdict 0 "$corner Liberty: no cell $design"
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
