# usage: FLOORPLAN_DEF=... PLACED_DEF=... openroad -exit checks/floorplan.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

source flow/level.tcl
source [settings floorplan]
set die_width_target $die_width
set die_height_target $die_height
source [settings scan]
set utilization_tolerance 0.01
set aspect_tolerance 0.01
set outline_tolerance 0.005
set position_tolerance 0.01
# A pin centre may stand half a track beyond its range, since a level's
# reference lines need not lie on the track grid.
set pin_tolerance 0.24

set failures 0
proc check {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef

# starting utilization, from the floorplan as synthesized
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set start [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
check [expr {abs($start - $utilization) <= $utilization_tolerance}] \
  [format "starting utilization %.3f, target %.2f within %.2f" $start $utilization $utilization_tolerance]
odb::dbChip_destroy [[ord::get_db] getChip]

# everything else on the placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
check [expr {abs($ratio - $outline_aspect) <= $aspect_tolerance * $outline_aspect}] \
  [format "outline %.2f x %.2f um, ratio %.3f, target %.2f" $die_width $die_height $ratio $outline_aspect]
check [expr {abs($die_width - $die_width_target) <= $outline_tolerance && abs($die_height - $die_height_target) <= $outline_tolerance}] \
  [format "outline %.2f x %.2f um, fixed at %.2f x %.2f um" $die_width $die_height $die_width_target $die_height_target]
check [expr {$die_width * $die_height <= $die_area_limit}] \
  [format "outline area %.0f um2, limit %.0f" [expr {$die_width * $die_height}] $die_area_limit]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
  [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
check [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins] <= $position_tolerance}] \
  "even core margin, $margins um"

# slot map, worked out again from the core and the settings
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set row_height 3.78
set master [[ord::get_db] findMaster $macro_master]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set wall_west [expr {$core_llx + $west_passage}]
set wall_middle [expr {$core_lly + round(($core_ury - $core_lly) / 2.0 / $row_height) * $row_height}]
set north_bottom [expr {$core_lly + floor(($core_ury - $macro_height - $core_lly) / $row_height) * $row_height}]
set bottoms [list $north_bottom $wall_middle [expr {$wall_middle - $wall_gap - $macro_height}] $core_lly]
set column_count [tcl::mathfunc::max {*}[lmap row $slot_rows {llength [lindex $row 2]}]]
set columns_east [expr {$wall_west + $column_count * $macro_width + ($column_count - 1) * $column_gap}]
check [expr {$core_urx - $columns_east >= $east_strip - $position_tolerance}] \
  [format "east strip %.2f um wide, at least %.2f" [expr {$core_urx - $columns_east}] $east_strip]

set expected [dict create]
foreach row $slot_rows bottom $bottoms {
  lassign $row row_name orientation paths
  for {set column 0} {$column < $column_count} {incr column} {
    set path [lindex $paths $column]
    if {$path ne ""} {
      set x [expr {$core_llx + round(($wall_west + $column * ($macro_width + $column_gap) - $core_llx) / 0.48) * 0.48}]
      dict set expected $path [list $row_name $column $orientation $x $bottom]
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set seen {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set path [regsub {[./]u_macro$} $name {}]
  if {![dict exists $expected $path]} {
    check 0 "macro $name has a slot"
    continue
  }
  lappend seen $path
  lassign [dict get $expected $path] row_name column orientation x y
  set location [$inst getLocation]
  set box [$inst getBBox]
  set dx [expr {abs([um [$box xMin]] - $x)}]
  set dy [expr {abs([um [$box yMin]] - $y)}]
  check [expr {$dx <= $position_tolerance && $dy <= $position_tolerance}] \
    [format "macro %s in slot %s/%d at (%.2f %.2f), found (%.2f %.2f)" $name $row_name $column $x $y [um [$box xMin]] [um [$box yMin]]]
  check [expr {[$inst getOrient] eq $orientation}] "macro $name orientation [$inst getOrient], slot $orientation"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name fixed ([$inst getPlacementStatus])"

  # pins toward the channel: the pin edge faces away from the core edge or the wall
  set pin_y [lindex [[$inst findITerm B_DOUT\[0\]] getAvgXY] 2]
  set faces_down [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]
  check [expr {$faces_down == ($orientation eq "R0")}] "macro $name pins face its channel"
}
foreach path [dict keys $expected] {
  if {$path ni $seen && ![regexp {(^|\.)g_lane\[} $path]} {
    check 0 "slot for $path is filled"
  }
}

# halos: no cell within the halo of a macro
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [expr {round($macro_halo * $dbu)}]
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      incr crowded
      if {$crowded <= 5} {
        puts "  [$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
check [expr {$crowded == 0}] "no cell within $macro_halo um of a macro ($crowded found)"

# keep-outs: a loose band along each pin edge
set bands 0
foreach blockage [$block getBlockages] {
  if {abs([$blockage getMaxDensity] - $pin_band_density) < 0.5 &&
      abs([um [[$blockage getBBox] getDY]] - $pin_band_depth) < $position_tolerance} {
    incr bands
  }
}
check [expr {$bands == [llength $macros]}] "pin-edge bands at $pin_band_density%: $bands for [llength $macros] macros"

# pins by edge and range
set wall_bottom [lindex $bottoms 2]
set wall_top [expr {[lindex $bottoms 1] + $macro_height}]
set strip_west [expr {$core_urx - $east_strip}]
set middle [expr {($core_lly + $core_ury) / 2.0}]
set ranges [dict create \
  west [list x [um [$die xMin]] $wall_bottom $wall_top] \
  east [list x [um [$die xMax]] [expr {$middle - $detection_pin_span / 2}] [expr {$middle + $detection_pin_span / 2}]] \
  north [list y [um [$die yMax]] $strip_west $core_urx] \
  south [list y [um [$die yMin]] $strip_west $core_urx]]
set port_count 0
dict for {side patterns} $pin_sides {
  lassign [dict get $ranges $side] axis edge low high
  foreach pattern $patterns {
    set pattern [string map {{[*]} {\[*}} $pattern]
    foreach port [$block getBTerms] {
      if {![string match $pattern [$port getName]]} {
        continue
      }
      incr port_count
      set box [$port getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$axis eq "x"} {
        set on_edge [expr {abs($x - $edge) < 1.0}]
        set along $y
      } else {
        set on_edge [expr {abs($y - $edge) < 1.0}]
        set along $x
      }
      set ok [expr {$on_edge && $along >= $low - $pin_tolerance && $along <= $high + $pin_tolerance}]
      if {!$ok} {
        check 0 [format "pin %s on the %s edge within %.1f to %.1f, found (%.1f %.1f)" [$port getName] $side $low $high $x $y]
      }
    }
  }
}
if {[info exists pin_offsets]} {
  set references [dict create west $wall_bottom east $middle north $core_urx south $core_urx]
  set pitches [dict create Metal3 0.42 Metal4 0.48]
  set moved 0
  dict for {side pins} $pin_offsets {
    foreach pin $pins {
      lassign $pin name layer pin_width pin_height offset
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        incr moved
        puts "  no port $name"
        continue
      }
      set box [$port getBBox]
      if {$side in {west east}} {
        set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
      set pitch [dict get $pitches $layer]
      set expected [expr {floor([dict get $references $side] / $pitch + 1e-6) * $pitch + $offset}]
      if {abs($along - $expected) > 0.005} {
        incr moved
        if {$moved <= 5} {
          puts [format "  pin %s at %.2f, expected %.2f" $name $along $expected]
        }
      }
    }
  }
  check [expr {$moved == 0}] "pins at the offsets of the eight-lane block's order, $moved off"
}
check [expr {$port_count == [llength [$block getBTerms]] - 2}] "pins of $port_count ports checked by edge, of [llength [$block getBTerms]] with the two supplies"

# the configuration region holds every cell of its units
if {[info exists config_region_paths]} {
  set region [$block findRegion config_region]
  if {$region eq "NULL"} {
    check 0 "region config_region exists"
  } else {
    set boxes [$region getBoundaries]
    set members 0
    set outside 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      set member 0
      foreach path $config_region_paths {
        if {[string first "$path." $name] == 0 || [string first "$path/" $name] == 0} {
          set member 1
        }
      }
      if {!$member} {
        continue
      }
      incr members
      set box [$inst getBBox]
      set inside 0
      foreach boundary $boxes {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
            [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
        if {$outside <= 5} {
          puts "  [$inst getName] lies outside config_region"
        }
      }
    }
    check [expr {$members > 0 && $outside == 0}] "cells of $config_region_paths in config_region: $members, $outside outside"
  }
}

# routing layers
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set high 0
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] ne "END_DECODE"} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high
    }
  }
}
check [expr {$high == 0}] "no signal pin or wire above $top_signal_layer ($high found)"
check [expr {[lindex [split $signal_layers -] end] eq $top_signal_layer && [lindex [split $clock_layers -] end] eq $top_signal_layer}] \
  "flow routes signals on $signal_layers and clocks on $clock_layers"

# nets that carry the value of net through buffers and pairs of inverters
proc buffered_nets {net} {
  set reached [list [list $net 0]]
  set result {}
  for {set index 0} {$index < [llength $reached]} {incr index} {
    lassign [lindex $reached $index] current inverted
    if {!$inverted} {
      lappend result $current
    }
    foreach term [$current getITerms] {
      set inst [$term getInst]
      set master_name [[$inst getMaster] getName]
      if {![$term isInputSignal]} {
        continue
      }
      if {[regexp {_(buf|dlygate4sd[0-9])_} $master_name]} {
        set flip 0
      } elseif {[regexp {_inv_} $master_name]} {
        set flip 1
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set entry [list [$output getNet] [expr {$inverted ^ $flip}]]
          if {$entry ni $reached} {
            lappend reached $entry
          }
        }
      }
    }
  }
  return $result
}

# scan chains, traced from each scan input through buffers and scan data pins
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "${scan_in_ports}\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set tail ""
  set visited [dict create]
  while {$net ne "NULL"} {
    set found {}
    foreach reached [buffered_nets $net] {
      foreach term [$reached getITerms] {
        if {[[$term getMTerm] getName] eq "SCD"} {
          lappend found [$term getInst]
        }
      }
    }
    if {[llength $found] != 1 || [dict exists $visited [[lindex $found 0] getName]]} {
      if {[llength $found] > 1} {
        puts "  chain $chain forks after [llength $found] scan inputs"
      }
      break
    }
    set tail [lindex $found 0]
    dict set visited [$tail getName] 1
    incr length
    set net [[$tail findITerm Q] getNet]
  }
  set reaches 0
  if {$tail ne ""} {
    set out [$block findBTerm "${scan_out_ports}\[$chain\]"]
    set tail_net [[$tail findITerm Q] getNet]
    set reaches [expr {[$out getNet] in [buffered_nets $tail_net]}]
    set tail_name [string map {\\ {}} [$tail getName]]
    check [expr {![regexp $first_stage_pattern $tail_name]}] "chain $chain does not end on a synchronizer's first stage ($tail_name)"
  }
  check $reaches "chain $chain runs from ${scan_in_ports}\[$chain\] to ${scan_out_ports}\[$chain\] ($length flops)"
  lappend lengths $length
  incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check [expr {$spread <= 1}] "chains balanced within one flop: $lengths"
check [expr {$chained == $scan_flops}] "every scan flop on a chain: $chained of $scan_flops"

# the ring domain stays off the chains: no plain flop on clk_ring's net is a scan flop
set ring_net [[$block findBTerm $excluded_clock] getNet]
set ring_scan 0
set ring_plain 0
set frontier [list $ring_net]
set visited [dict create]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal] && ![$term isClock]} {
      continue
    }
    set inst [$term getInst]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    if {[[$term getMTerm] getName] eq "CLK"} {
      if {[string match sg13g2_sdf* $master_name]} {
        incr ring_scan
      } else {
        incr ring_plain
      }
    } elseif {[regexp {_(buf|inv)_} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}
check [expr {$ring_scan == 0 && $ring_plain > 0}] "$excluded_clock flops off the chains: $ring_plain plain, $ring_scan scan"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
