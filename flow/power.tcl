source flow/libraries.tcl
source [settings power]
set run $::env(FLOW_RUN)

read_db $run/scan_swap.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed at its TopMetal2 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset $sram_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Each rail joins every other strap of its net, alternating from one rail of
# the net to the next. The stack of rail vias under a strap takes about three
# Metal5 tracks of its gcell, and with a stack at every rail the columns under
# the straps were where global routing overflowed in the integrator's region.
# A rail piece that would be left without a stack keeps its first one, and a
# stack where two rail pieces meet is judged once.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set rail_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stack_tag [format "_%d_%d_" [expr {round($top1_width * $dbu)}] [expr {round($rail_width * $dbu)}]]
set strap_step [expr {round($top1_pitch * $dbu / 2.0)}]
set strap_start [expr {[$core xMin] + round($top1_offset * $dbu)}]
set stack_layers {Metal2 Metal3 Metal4 Metal5}
set removed 0
set kept 0
foreach net_name {VDD VSS} {
  set rails {}
  set stacks [dict create]
  set patches {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [string first $stack_tag [$via getName]] >= 0} {
          dict lappend stacks [list [$box xCenter] [$box yCenter]] $box
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
        lappend rails $box
      } elseif {[[$box getTechLayer] getName] in $stack_layers && [$box getDX] < $top1_width * $dbu + 1} {
        lappend patches $box
      }
    }
  }
  set assigned [dict create]
  foreach rail $rails {
    set places {}
    dict for {place boxes} $stacks {
      lassign $place x y
      if {[dict exists $assigned $place]} {
        continue
      }
      if {$y >= [$rail yMin] && $y <= [$rail yMax] && $x >= [$rail xMin] && $x <= [$rail xMax]} {
        lappend places $place
        dict set assigned $place 1
      }
    }
    set places [lsort -integer -index 0 $places]
    set drop {}
    foreach place $places {
      lassign $place x y
      set row [expr {round(double($y - [$core yMin]) / $rail_row_height)}]
      set strap [expr {round(double($x - $strap_start) / $strap_step)}]
      if {(($row / 2) + ($strap / 2)) % 2} {
        lappend drop $place
      }
    }
    if {[llength $drop] == [llength $places] && [llength $places]} {
      set drop [lrange $drop 1 end]
    }
    foreach place $drop {
      lassign $place x y
      foreach box [dict get $stacks $place] {
        odb::dbSBox_destroy $box
      }
      set half [expr {$top1_width * $dbu / 2.0}]
      set remaining {}
      foreach patch $patches {
        if {[$patch xCenter] >= $x - $half && [$patch xCenter] <= $x + $half && abs([$patch yCenter] - $y) < $rail_row_height / 4} {
          odb::dbSBox_destroy $patch
        } else {
          lappend remaining $patch
        }
      }
      set patches $remaining
      incr removed
    }
    incr kept [expr {[llength $places] - [llength $drop]}]
  }
}
puts "power: rail via stacks kept $kept, removed $removed"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $run/power.odb
write_def $run/power.def
