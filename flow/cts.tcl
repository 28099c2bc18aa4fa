source flow/corners.tcl
source [settings floorplan]
source [settings cts]
set run $::env(FLOW_RUN)

read_db $run/placed.odb
read_constraints
corner_wires $platform $rc_factors
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# channels and columns from the macros as placed
set core [$block getCoreArea]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set rows [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set bottoms [lsort -integer [dict keys $rows]]
if {[llength $bottoms] != 4} {
  error "cts: expected four rows of macros, found [llength $bottoms]"
}
set south_top [lindex [dict get $rows [lindex $bottoms 0]] 0 2]
set wall_bottom [um [lindex $bottoms 1]]
set wall_top [lindex [dict get $rows [lindex $bottoms 2]] 0 2]
set north_bottom [um [lindex $bottoms 3]]
set channel_y [dict create \
  a [expr {($wall_top + $north_bottom) / 2.0}] \
  b [expr {($south_top + $wall_bottom) / 2.0}]]
set middle_y [expr {($wall_bottom + $wall_top) / 2.0}]
set columns [lsort -unique -real [lmap inst $macros {
  expr {([um [[$inst getBBox] xMin]] + [um [[$inst getBBox] xMax]]) / 2.0}
}]]
set column_count [llength $columns]
set strip_west [tcl::mathfunc::max {*}[lmap inst $macros {um [[$inst getBBox] xMax]}]]
set strip_x [expr {($strip_west + $core_urx) / 2.0}]

# A buffer goes on each input that meets logic directly, clocks aside,
# unless a buffer alone takes the input. It is kept out of later repairs,
# which would take it out again. A repair buffer among other loads had
# passed for one once (ring_capture at four lanes).
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in {clk_core clk_ring}} {
    continue
  }
  set terms [$net getITerms]
  set buffered [expr {[llength $terms] == 1 && [string match sg13g2_buf_* [[[[lindex $terms 0] getInst] getMaster] getName]]}]
  if {!$buffered} {
    set name [string map {[ _ ] _} [$port getName]]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
      -buffer_name ${name}_input -net_name ${name}_input_out]
    set_dont_touch $buffer
    puts "cts: buffer added on input [$port getName]"
  }
}

# Each output gets a buffer of its own unless a buffer alone drives it. The
# scan chains also take the outputs' register pins, and hold buffers had
# covered that by chance only.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] == 1 && [string match sg13g2_buf_* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] _} [$port getName]]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports [$port getName]] \
    -buffer_name ${name}_output -net_name ${name}_output_in]
  set_dont_touch $buffer
  puts "cts: buffer added on output [$port getName]"
}

# SRAM clock pins come off the net now and hang on the tree once it stands
set clock_net [[$block findBTerm clk_core] getNet]
set sram_clock_pins {}
foreach inst $macros {
  set pins {}
  foreach name {A_CLK B_CLK} {
    set term [$inst findITerm $name]
    if {[$term getNet] eq $clock_net} {
      $term disconnect
      lappend pins $term
    }
  }
  if {[llength $pins]} {
    dict set sram_clock_pins $inst $pins
  }
}
puts "cts: [dict size $sram_clock_pins] SRAMs taken off clk_core"

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# buffers at even steps along a path of points, the last at its end
proc chain {prefix master points segment input} {
  set length 0.0
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set count [expr {max(1, int(ceil($length / $segment)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set left [expr {$length * $step / $count}]
    foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
      set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$left <= $leg || $leg == 0} {
        set share [expr {$leg > 0 ? $left / $leg : 0.0}]
        set x [expr {$x1 + ($x2 - $x1) * $share}]
        set y [expr {$y1 + ($y2 - $y1) * $share}]
        break
      }
      set left [expr {$left - $leg}]
    }
    set net [add_buffer ${prefix}_$step $master $x $y $net]
  }
  return $net
}

# root beside the clock pin in the west passage
set pin_box [[$block findBTerm clk_core] getBBox]
set root_x [expr {[um [$pin_box xMax]] + 10.0}]
set root_y [um [$pin_box yMin]]
set root [add_buffer clock_root $trunk_cell $root_x $root_y $clock_net]

# one spine for each channel: a chain to the middle of the channel, then two
# halves that each feed the taps of half the columns
set taps {}
foreach channel {a b} {
  set y [dict get $channel_y $channel]
  set middle_x [expr {([lindex $columns [expr {$column_count / 2}]] + [lindex $columns [expr {($column_count - 1) / 2}]]) / 2.0}]
  set spine [chain clock_spine_$channel $trunk_cell [list $root_x $root_y $root_x $y $middle_x $y] $trunk_segment $root]
  set west_half {}
  set east_half {}
  for {set column 0} {$column < $column_count} {incr column} {
    if {$column < ($column_count + 1) / 2} {
      lappend west_half $column
    } else {
      lappend east_half $column
    }
  }
  foreach half {west east} pair [list $west_half $east_half] {
    set half_x [expr {([lindex $columns [lindex $pair 0]] + [lindex $columns [lindex $pair end]]) / 2.0}]
    set half_net [add_buffer clock_spine_${channel}_$half $trunk_cell $half_x $y $spine]
    foreach column $pair {
      set x [lindex $columns $column]
      set tap [add_buffer clock_tap_${channel}_$column $tap_cell $x $y $half_net]
      lappend taps [list $channel $x $y $tap]
    }
  }
}

# branch to the east strip, with a tap on each half of its height
set strip_y [expr {($core_lly + $core_ury) / 2.0}]
set branch [chain clock_branch_east $trunk_cell [list $root_x $root_y $strip_x $root_y $strip_x $strip_y] $trunk_segment $root]
foreach half {north south} y [list [expr {($strip_y + $core_ury) / 2.0}] [expr {($core_lly + $strip_y) / 2.0}]] {
  set tap [add_buffer clock_tap_east_$half $tap_cell $strip_x $y $branch]
  lappend taps [list east $strip_x $y $tap]
}

# every other sink moves to the nearest tap of its region; clock gates hang
# one level higher, beside the tap, because their own trees are deeper
set moved [dict create]
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[$term isOutputSignal] || [$inst getName] eq "clock_root"} {
    continue
  }
  lassign [center $inst] x y
  if {$x > $strip_west} {
    set region east
  } elseif {$y > $middle_y} {
    set region a
  } else {
    set region b
  }
  set best {}
  set distance Inf
  foreach entry $taps {
    lassign $entry tap_region tap_x tap_y net
    if {$tap_region ne $region} {
      continue
    }
    set d [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    set best [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  }
  $term disconnect
  $term connect $best
  dict incr moved [$best getName]
}
dict for {name count} $moved {
  puts "cts: $name takes $count sinks"
}

# register clock pins of clk_core behind a net, with their arrival at slow
proc tree_latency {net} {
  set arrivals {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set gated [$inst findITerm GCLK]
      set output [$inst findITerm X]
      if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend nets [$gated getNet]
      } elseif {[string match sg13g2_buf_* [$master getName]] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[string match sg13g2_inv_* [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      }
    }
  }
  if {![llength $arrivals]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# The trees behind the clock gates are built first, so that their delay is
# known when taps and gates are balanced against each other below.
set gated_nets {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend gated_nets [[$gated getNet] getName]
  }
}
set tap_nets [lmap entry $taps {[lindex $entry 3] getName}]
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -max_skew $max_skew
clock_tree_synthesis -clk_nets [concat $tap_nets [[[$block findBTerm clk_ring] getNet] getName]] \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -max_skew $max_skew
set_propagated_clock [all_clocks]

# The spare registers are kept from repair only now, because the tree
# builder stops on a dont_touch register.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    set_dont_touch $inst
    incr spare_flops
  }
}
puts "cts: $spare_flops spare registers kept from repair"
detailed_placement
estimate_parasitics -placement

# Taps and clock gates are balanced against each other by buffers ahead of
# them, since the tree builder balances only within one net.
proc chain_end {net} {
  while {[llength [$net getITerms]] == 2} {
    set load {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        set load [$term getInst]
      }
    }
    if {$load eq "" || ![string match *_pad* [$load getName]]} {
      break
    }
    set net [[$load findITerm X] getNet]
  }
  return $net
}

set heads {}
foreach entry $taps {
  lappend heads [list tap [[[lindex $entry 3] getFirstOutput] getInst]]
}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend heads [list gate $inst]
  }
}
proc head_latency {head} {
  lassign $head kind inst
  if {$kind eq "tap"} {
    tree_latency [[$inst findITerm X] getNet]
  } else {
    tree_latency [[$inst findITerm GCLK] getNet]
  }
}
set latest [tcl::mathfunc::max {*}[lmap head $heads {head_latency $head}]]
set padded 0
foreach head $heads {
  lassign $head kind inst
  lassign [center $inst] x y
  for {set step 0} {$step < $tap_pad_limit} {incr step} {
    if {$latest - [head_latency $head] < $tap_pad_step / 2.0} {
      break
    }
    set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_pad
    if {$kind eq "tap"} {
      insert_buffer -buffer_cell $tap_pad_cell -net [[chain_end [[$inst findITerm X] getNet]] getName] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_out
    } else {
      insert_buffer -buffer_cell $tap_pad_cell -load_pins [get_pins "[$inst getName]/CLK"] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_out
    }
    estimate_parasitics -placement
    incr padded
  }
  puts [format "cts: %s %s mean latency %.3f ns after %d steps" $kind [$inst getName] [head_latency $head] $step]
}
puts "cts: $padded buffers balance the taps and gates"
detailed_placement
estimate_parasitics -placement

# Each SRAM takes its clock from the tree net whose arrival, with the SRAM's
# own buffer, comes closest to the registers around it less the lead.
proc clock_nets {net parity} {
  set found [list [list $net $parity]]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      continue
    }
    set inverts [string match sg13g2_inv_* [$master getName]]
    foreach output [[$term getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_nets [$output getNet] [expr {$parity ^ $inverts}]]
      }
    }
  }
  return $found
}

proc rise_arrival {term} {
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  get_property [get_pins $name] arrival_max_rise
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  rise_arrival $driver
}

# registers that feed the SRAM or take its read data
proc neighbours {inst} {
  set found {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      set clock [$cell findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![[$cell getMaster] isBlock]} {
        lappend found $clock
      }
    }
  }
  lsort -unique $found
}

# Candidates are the trunk's own nets, whose strong drivers take the extra
# load without moving the balanced trees below them.
set candidates {}
foreach entry [clock_nets $root 0] {
  lassign $entry net parity
  set driver [$net getFirstOutput]
  if {$parity || $driver eq "NULL"} {
    continue
  }
  set name [[$driver getInst] getName]
  if {[string match clock_* $name] && ![string match *_pad* $name] && ![string match clock_sram_* $name]} {
    lappend candidates $net
  }
}
lappend candidates $root

# each SRAM's lead: its own where the level sizes one, else the common one
proc sram_lead {inst} {
  global sram_clock_lead sram_clock_leads
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists sram_clock_leads] && [dict exists $sram_clock_leads $name]} {
    return [dict get $sram_clock_leads $name]
  }
  return $sram_clock_lead
}

set sram_buffers [dict create]
dict for {inst pins} $sram_clock_pins {
  set registers [neighbours $inst]
  set target [expr {[tcl::mathop::+ {*}[lmap term $registers {rise_arrival $term}]] / [llength $registers] - [sram_lead $inst]}]
  set box [$inst getBBox]
  set pin_x [um [expr {([lindex [[lindex $pins 0] getAvgXY] 1] + [lindex [[lindex $pins end] getAvgXY] 1]) / 2}]]
  if {[$inst getOrient] eq "R0"} {
    set pin_y [expr {[um [$box yMin]] - $macro_halo - 4.0}]
  } else {
    set pin_y [expr {[um [$box yMax]] + $macro_halo + 1.0}]
  }
  set macro_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set sram_buffers $inst [list $target $pin_x $pin_y $registers $macro_y]
}

# The trunk net that comes latest without passing the target is taken, and
# buffers ahead of the SRAM's own buffer make up what is still missing.
proc sram_source {candidates target pin_x pin_y macro_y passed} {
  global sram_clock_reach sram_buffer_delay wire_delay sram_clock_tolerance
  set best {}
  set latest -Inf
  foreach net $candidates {
    if {$net in $passed} {
      continue
    }
    lassign [center [[$net getFirstOutput] getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $sram_clock_reach || ($y - $pin_y) * ($pin_y - $macro_y) < 0} {
      continue
    }
    set arrival [expr {[driver_arrival $net] + $sram_buffer_delay + $wire_delay * $distance}]
    if {$arrival <= $target + $sram_clock_tolerance && $arrival > $latest} {
      set latest $arrival
      set best $net
    }
  }
  return $best
}

dict for {inst entry} $sram_buffers {
  lassign $entry target pin_x pin_y registers macro_y
  set best [sram_source $candidates $target $pin_x $pin_y $macro_y {}]
  if {$best eq ""} {
    error "cts: no clock net within reach of [$inst getName] comes early enough"
  }
  set name clock_sram_[string map {. _ \\ {} [ _ ] _} [$inst getName]]
  set output [add_buffer $name $sram_clock_cell $pin_x $pin_y $best]
  foreach term [dict get $sram_clock_pins $inst] {
    $term connect $output
  }
}
detailed_placement
estimate_parasitics -placement

# buffers ahead of each SRAM's own one until it is no longer early
proc pad_srams {refine} {
  global sram_buffers sram_clock_pins tap_pad_limit tap_pad_cell sram_clock_tolerance
  dict for {inst entry} $sram_buffers {
    lassign $entry target pin_x pin_y registers
    set term [lindex [dict get $sram_clock_pins $inst] 0]
    set buffer [[[$term getNet] getFirstOutput] getInst]
    for {set step 0} {$step < $tap_pad_limit} {incr step} {
      if {$refine} {
        set target [sram_target $inst $registers]
      }
      if {$target - [rise_arrival $term] <= $sram_clock_tolerance} {
        break
      }
      insert_buffer -buffer_cell $tap_pad_cell -load_pins [get_pins "[$buffer getName]/A"] \
        -location [list $pin_x $pin_y] -buffer_name [$buffer getName]_pad -net_name [$buffer getName]_pad_out
      estimate_parasitics -placement
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

proc sram_target {inst registers} {
  expr {[tcl::mathop::+ {*}[lmap term $registers {rise_arrival $term}]] / [llength $registers] - [sram_lead $inst]}
}

# the first buffer of the chain that feeds an SRAM's clock pins
proc chain_head {term} {
  set buffer [[[$term getNet] getFirstOutput] getInst]
  while {1} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_sram_*_pad* [[$driver getInst] getName]]} {
      return $buffer
    }
    set buffer [$driver getInst]
  }
}

# An SRAM clock that is later than its target moves, with the buffers ahead
# of it, to the next earlier trunk net, since buffers can only delay it.
proc move_late_srams {} {
  global sram_buffers sram_clock_pins candidates sram_clock_tolerance
  dict for {inst entry} $sram_buffers {
    lassign $entry - pin_x pin_y registers macro_y
    set term [lindex [dict get $sram_clock_pins $inst] 0]
    set head [chain_head $term]
    set passed {}
    while {[rise_arrival $term] > [sram_target $inst $registers] + $sram_clock_tolerance} {
      lappend passed [[$head findITerm A] getNet]
      set earlier [sram_source $candidates [sram_target $inst $registers] $pin_x $pin_y $macro_y $passed]
      if {$earlier eq ""} {
        puts [format "cts: %s stays %.3f ns late, no earlier trunk net in reach" [$inst getName] \
          [expr {[rise_arrival $term] - [sram_target $inst $registers]}]]
        break
      }
      [$head findITerm A] disconnect
      [$head findITerm A] connect $earlier
      estimate_parasitics -placement
      puts [format "cts: %s moves to %s" [$inst getName] [$earlier getName]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Where the level asks for it, the leads are refined on the tree as built,
# in rounds. The SRAM buffers load the trunk, so the registers around each
# SRAM come later than its first target assumed, and each target is taken
# again from their arrivals; an SRAM clock that comes late moves to an
# earlier trunk net, and one that comes early takes buffers. With one
# target set ahead of the tree, leads came up to 0.14 ns from their
# targets.
if {[info exists sram_clock_refine] && $sram_clock_refine} {
  for {set round 1} {$round <= 3} {incr round} {
    move_late_srams
    pad_srams 1
  }
} else {
  pad_srams 0
}

# report of the SRAM clocks against the registers around them
set report [open $run/sram_clocks.txt w]
puts $report [format "%-50s %8s %8s %8s %s" sram registers sram lead source]
dict for {inst entry} $sram_buffers {
  lassign $entry target pin_x pin_y registers
  set mean [expr {[tcl::mathop::+ {*}[lmap term $registers {rise_arrival $term}]] / [llength $registers]}]
  set arrivals [lmap term [dict get $sram_clock_pins $inst] {rise_arrival $term}]
  set sram [tcl::mathfunc::max {*}$arrivals]
  set term [lindex [dict get $sram_clock_pins $inst] 0]
  set buffer [[[$term getNet] getFirstOutput] getInst]
  puts $report [format "%-50s %8.3f %8.3f %8.3f %s" [string map {\\ {}} [$inst getName]] $mean $sram [expr {$mean - $sram}] [[[$buffer findITerm A] getNet] getName]]
}
close $report
puts [exec cat $run/sram_clocks.txt]

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
corner_wires $platform $rc_factors

# The flow raises the hold uncertainty at the SRAM clock pins by the SRAM
# margin over the 0.05 ns of the constraints, so that hold repair pads the
# SRAM inputs further than register inputs. Sign-off reads the plain SDC.
set sram_clock_names {}
dict for {inst pins} $sram_clock_pins {
  foreach term $pins {
    lappend sram_clock_names "[$inst getName]/[[$term getMTerm] getName]"
  }
}
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [get_pins $sram_clock_names]

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $run/cts_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -corner slow -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner fast -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner slow >> $report
report_design_area >> $report

write_db $run/cts.odb
write_def $run/cts.def
