source flow/libraries.tcl
source [settings scan]
set run $::env(FLOW_RUN)

read_db $run/floorplan.odb
source flow/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# database instances by their plain names
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

# registers by clock
set core_flops [get_cells [all_registers -cells -edge_triggered -clock $scan_clock]]
set ring_flops [get_cells [all_registers -cells -edge_triggered -clock $excluded_clock]]
set ring_names [lmap cell $ring_flops {get_full_name $cell}]
set swapped 0
set kept 0
foreach cell $core_flops {
  set name [get_full_name $cell]
  if {$name in $ring_names} {
    error "scan: $name is clocked by both $scan_clock and $excluded_clock"
  }
  set old [dict get $by_name $name]
  if {[[$old getMaster] isBlock]} {
    continue
  }
  set master_name [[$old getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[string match sg13g2_sdf* $master_name]} {
      incr kept
      continue
    }
    error "scan: $name is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]

  # the scan flop takes the register's name, so that sign-off pairs it with the RTL
  set db_name [$old getName]
  $old rename "${db_name}__plain"
  set new [odb::dbInst_create $block $twin $db_name]
  set group [$old getGroup]
  if {$group ne "NULL"} {
    $group addInst $new
  }
  foreach term [$old getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      set pin [[$term getMTerm] getName]
      $term disconnect
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $old
  incr swapped
}

# check that nothing plain is left in the core domain
set plain 0
foreach cell [get_cells [all_registers -cells -edge_triggered -clock $scan_clock]] {
  set master_name [get_property $cell ref_name]
  if {![string match sg13g2_sdf* $master_name] && ![string match RM_* $master_name]} {
    incr plain
  }
}
if {$plain} {
  error "scan: $plain core flops are still plain"
}
puts "scan: $swapped flops swapped, $kept already scan flops, [llength $ring_flops] ring flops left off the chains"

write_db $run/scan_swap.odb
write_def $run/scan_swap.def
