source flow/libraries.tcl
set run $::env(FLOW_RUN)
set folder [expr {[info exists ::env(PICTURE_FOLDER)] ? $::env(PICTURE_FOLDER) : $run}]
set name [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : "eco_area"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $run/final.def

# the patch's cells, new or bound spares, with a margin round them, in
# microns
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set margin 15.0
set xs {}
set ys {}
set file [open $run/patched_cells.txt]
set patched [split [string trim [read $file]] \n]
close $file
foreach cell $patched {
  set inst [$block findInst $cell]
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] / $scale - $margin}] [expr {[tcl::mathfunc::min {*}$ys] / $scale - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] / $scale + $margin}] [expr {[tcl::mathfunc::max {*}$ys] / $scale + $margin}]]
puts "eco picture: area [join $area { }] um"

# the changed nets and the patch's cells highlighted over the routed layout
set file [open $run/changed_nets.txt]
foreach net [split [string trim [read $file]] \n] {
  select -type Net -name $net -highlight 0
}
close $file
foreach cell $patched {
  select -type Inst -name $cell -highlight 1
}

save_image -area $area -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names true} \
  $folder/$name.png
exit
