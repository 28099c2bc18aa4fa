source flow/libraries.tcl
set run $::env(FLOW_RUN)
set folder [expr {[info exists ::env(PICTURE_FOLDER)] ? $::env(PICTURE_FOLDER) : $run}]
set name [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : "eco_area"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $run/final.def

# the new cells with a margin round them, in microns
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set margin 15.0
set xs {}
set ys {}
set file [open $run/added_cells.txt]
foreach line [split [string trim [read $file]] \n] {
  set inst [$block findInst [lindex $line 0]]
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
close $file
set area [list [expr {[tcl::mathfunc::min {*}$xs] / $scale - $margin}] [expr {[tcl::mathfunc::min {*}$ys] / $scale - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] / $scale + $margin}] [expr {[tcl::mathfunc::max {*}$ys] / $scale + $margin}]]
puts "eco picture: area [join $area { }] um"

# the changed nets and the new cells highlighted over the routed layout
set file [open $run/changed_nets.txt]
foreach net [split [string trim [read $file]] \n] {
  select -type Net -name $net -highlight 0
}
close $file
select -type Inst -name eco_* -highlight 1

save_image -area $area -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names true} \
  $folder/$name.png
exit
