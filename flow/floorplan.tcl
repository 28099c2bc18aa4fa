source flow/libraries.tcl
source [settings floorplan]
set run $::env(FLOW_RUN)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_verilog $::env(NETLIST)
link_design $top
source flow/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set margin $core_margin
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error [format "floorplan: core size %.2f um is not a multiple of %.2f um" $size $step]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, starting utilization %.3f (target %.2f)" \
  $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $utilization]
puts [format "floorplan: core %.2f x %.2f um (%.0f um2), outline %.2f x %.2f um (%.0f um2, ratio %.3f)" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# slot map against the core
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set wall_west [expr {$core_llx + $west_passage}]
set column_count [tcl::mathfunc::max {*}[lmap row $slot_rows {llength [lindex $row 2]}]]
set columns_width [expr {$column_count * $macro_width + ($column_count - 1) * $column_gap}]
set map_width [expr {$west_passage + $columns_width + $east_strip}]
set channel [expr {($core_height - 4 * $macro_height) / 2.0}]
puts [format "floorplan: slot map needs %.2f um of width, core has %.2f; channels %.2f um high" \
  $map_width $core_width $channel]
if {$map_width > $core_width || $channel < $min_channel} {
  error [format "floorplan: the slot map does not fit the core (width %.2f of %.2f um, channels %.2f um, least %.2f); redraw the map" \
    $map_width $core_width $channel $min_channel]
}

proc snap {value step origin} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

set wall_middle [snap [expr {$core_lly + $core_height / 2.0}] $row_height $core_lly]
set north_bottom [expr {$core_lly + floor(($core_ury - $macro_height - $core_lly) / $row_height) * $row_height}]
set row_bottoms [list \
  $north_bottom \
  $wall_middle \
  [expr {$wall_middle - $wall_gap - $macro_height}] \
  $core_lly]

# find each wrapper's macro by its path
proc path_pattern {path} {
  set pattern [string map {. {[./]} [ {\[} ] {\]}} $path]
  return "^${pattern}\[./\]u_macro\$"
}

set placed {}
set slot_table {}
set empty_lanes {}
foreach row $slot_rows bottom $row_bottoms {
  lassign $row row_name orientation paths
  for {set column 0} {$column < $column_count} {incr column} {
    set path [lindex $paths $column]
    if {$path eq ""} {
      continue
    }
    set found {}
    foreach inst $macros {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp [path_pattern $path] $name]} {
        lappend found $inst
      }
    }
    if {[llength $found] > 1} {
      error "floorplan: slot $row_name/$column ($path) matches [llength $found] macros"
    }
    if {![llength $found]} {
      if {[regexp {(?:^|\.)g_lane\[(\d+)\]} $path -> lane]} {
        lappend empty_lanes $lane
        puts "floorplan: slot $row_name/$column ($path) stays empty"
        continue
      }
      error "floorplan: no macro for slot $row_name/$column ($path)"
    }
    set inst [lindex $found 0]
    set x [snap [expr {$wall_west + $column * ($macro_width + $column_gap)}] $site_width $core_llx]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
    lappend slot_table [list $row_name $column $orientation [format %.3f $x] [format %.3f $bottom] [$inst getName]]
  }
}
foreach inst $macros {
  if {$inst ni $placed} {
    error "floorplan: macro [$inst getName] has no slot"
  }
}

# lanes empty from the east column westwards
set count [expr {8 - [llength $empty_lanes]}]
foreach lane $empty_lanes {
  if {$lane < $count / 2 || ($lane >= 4 && $lane < 4 + $count / 2)} {
    error "floorplan: lane $lane is missing out of order"
  }
}

# no rows under the macros or in their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# loose bands along the pin edges
foreach entry $slot_table {
  lassign $entry row_name column orientation x y name
  set x2 [expr {$x + $macro_width}]
  if {$orientation eq "R0"} {
    set band_top [expr {$y - $macro_halo}]
    set band [list $x [expr {$band_top - $pin_band_depth}] $x2 $band_top]
  } else {
    set band_bottom [expr {$y + $macro_height + $macro_halo}]
    set band [list $x $band_bottom $x2 [expr {$band_bottom + $pin_band_depth}]]
  }
  create_blockage -region $band -max_density $pin_band_density
}

# pins by edge
set wall_bottom [lindex $row_bottoms 2]
set wall_top [expr {[lindex $row_bottoms 1] + $macro_height}]
set strip_west [expr {$core_urx - $east_strip}]
set middle [expr {$core_lly + $core_height / 2.0}]
set half_span [expr {$detection_pin_span / 2.0}]
set regions [dict create \
  west [format "left:%.2f-%.2f" $wall_bottom $wall_top] \
  east [format "right:%.2f-%.2f" [expr {$middle - $half_span}] [expr {$middle + $half_span}]] \
  north [format "top:%.2f-%.2f" $strip_west $core_urx] \
  south [format "bottom:%.2f-%.2f" $strip_west $core_urx]]
if {[info exists pin_offsets]} {
  # each pin at its offset from its edge's reference line, taken down to the
  # tracks of its layer
  set references [dict create west $wall_bottom east $middle north $core_urx south $core_urx]
  set pitches [dict create Metal3 0.42 Metal4 0.48]
  dict for {side pins} $pin_offsets {
    foreach pin $pins {
      lassign $pin name layer pin_width pin_height offset
      set pitch [dict get $pitches $layer]
      set reference [expr {floor([dict get $references $side] / $pitch + 1e-6) * $pitch}]
      set along [expr {$reference + $offset}]
      switch $side {
        west {set location [list 0 $along]}
        east {set location [list $die_width $along]}
        north {set location [list $along $die_height]}
        south {set location [list $along 0]}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height] \
        -force_to_die_boundary
    }
  }
} else {
  dict for {side names} $pin_sides {
    set_io_pin_constraint -pin_names [get_ports $names] -region [dict get $regions $side]
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# one region for the cells of the listed units, in the east half of the east
# strip beside channel A
if {[info exists config_region_paths]} {
  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach path $config_region_paths {
      if {[string first "$path." $name] == 0 || [string first "$path/" $name] == 0} {
        lappend members $inst
        set master [$inst getMaster]
        set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  if {![llength $members]} {
    error "floorplan: no cells under $config_region_paths"
  }
  set region_west [snap [expr {($wall_west + $columns_width + $core_urx) / 2.0}] $site_width $core_llx]
  set region_height [expr {ceil($member_area / $config_region_density / ($core_urx - $region_west) / $row_height) * $row_height}]
  set channel_a_middle [expr {([lindex $row_bottoms 1] + $macro_height + [lindex $row_bottoms 0]) / 2.0}]
  set region_bottom [snap [expr {$channel_a_middle - $region_height / 2.0}] $row_height $core_lly]
  set region_box [list $region_west $region_bottom $core_urx [expr {$region_bottom + $region_height}]]
  set region [odb::dbRegion_create $block config_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $region_box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region config_group]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %d cells (%.0f um2) of %s in a region of %.2f x %.2f um at (%.2f %.2f)" \
    [llength $members] $member_area $config_region_paths [expr {$core_urx - $region_west}] $region_height \
    $region_west [lindex $region_box 1]]
}

write_db $run/floorplan.odb
write_def $run/floorplan.def

set report [open $run/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "map_width_um %.2f" $map_width]
puts $report [format "channel_um %.2f" $channel]
foreach entry $slot_table {
  puts $report "slot $entry"
}
close $report
