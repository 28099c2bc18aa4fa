source flow/libraries.tcl
source [settings floorplan]
source [settings place]
set run $::env(FLOW_RUN)

read_db $run/spares.odb
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM read data reaches its register late, so the register and the collision
# mux in front of it go right beside the DOUT pin
proc sequential {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set below [expr {[$macro getOrient] eq "R0"}]
  foreach term [$macro getITerms] {
    if {![string match B_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
      continue
    }
    set pin_x [lindex [$term getAvgXY] 1]
    set cells {}
    foreach load [[$term getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![$load isInputSignal]} {
        continue
      }
      lappend cells $inst
      if {![sequential $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach next [[$output getNet] getITerms] {
              if {[$next isInputSignal] && [sequential [$next getInst]]} {
                lappend cells [$next getInst]
              }
            }
          }
        }
      }
    }
    set offset [expr {round(($macro_halo + $pin_register_gap) * $dbu)}]
    foreach inst $cells {
      set height [[$inst getMaster] getHeight]
      if {$below} {
        set y [expr {[$box yMin] - $offset - $height}]
      } else {
        set y [expr {[$box yMax] + $offset}]
      }
      $inst setLocation $pin_x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "place: $moved cells moved beside the SRAM read pins"

# design rules, the scan enable tree among them
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# setup at the slow corner with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
set report $run/place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} >> $report
report_design_area >> $report

write_db $run/placed.odb
write_def $run/placed.def
