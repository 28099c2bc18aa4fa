source flow/libraries.tcl
source [settings scan]
set run $::env(FLOW_RUN)

read_db $run/global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

# the flop's output net, made if the flop drives nothing yet
proc output_net {block inst} {
  set term [$inst findITerm Q]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    lappend flops [list {*}[center $inst] $inst]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan: only $total scan flops"
}

# one vertical band of the core for each chain, equal in flop count; a chain runs
# north along the west half of its band and back south along the east half, so
# that both of its ends lie near the south edge where the scan ports are
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $total) / $chain_count}]
  set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set up [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [lmap entry [concat $up $down] {lindex $entry 2}]

  # a synchronizer's first stage never ends a chain
  set tail [lindex $order end]
  if {[regexp $first_stage_pattern [string map {\\ {}} [$tail getName]]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# stitch
set scan_outputs [lsort -dictionary [lmap port [$block getBTerms] {
  if {[string match "${scan_out_ports}\\\[*" [$port getName]]} {$port getName} else continue
}]]
set report [open $run/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net $block "${scan_in_ports}\[$chain\]"]
  foreach inst $order {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set previous [output_net $block $inst]
  }

  # the chain output takes over the input of the port's buffer, which synthesis tied low
  set out_net [port_net $block "${scan_out_ports}\[$chain\]"]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "X"} {
    error "scan: ${scan_out_ports}\[$chain\] has no buffer to take the chain"
  }
  set driver_input [[$driver getInst] findITerm A]
  set tie_net [$driver_input getNet]
  $driver_input disconnect
  $driver_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $chain [llength $order] [lmap inst $order {string map {\\ {}} [$inst getName]}]"
  puts "scan: chain $chain has [llength $order] flops"
}
close $report

write_db $run/scan_stitch.odb
write_def $run/scan_stitch.def
