source flow/libraries.tcl
set run $::env(FLOW_RUN)
set folder [expr {[info exists ::env(PICTURE_FOLDER)] ? $::env(PICTURE_FOLDER) : $run}]
set name [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : "eco_area"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $run/final.def

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set file [open $run/patched_cells.txt]
set patched [split [string trim [read $file]] \n]
close $file
set file [open $run/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

if {[info exists ::env(PICTURE_WHOLE_DIE)]} {
  # the whole die with the new wiring over faint cell outlines
  foreach net $changed {
    select -type Net -name $net -highlight 1
  }

  # a spare is smaller than a pixel at this scale, so a marker is drawn on each
  foreach cell $patched {
    set box [[$block findInst $cell] getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]] \
      -anchor center -color magenta -size 10 "\u25a0"
  }

  # legend in a strip below the die
  set width 900
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / $scale}]
  set strip [expr {50.0 * $die_width / $width}]
  add_label -position [list [expr {0.02 * $die_width}] [expr {-$strip / 2}]] -anchor "left center" -color yellow -size 14 "\u2501\u2501 changed nets"
  add_label -position [list [expr {0.30 * $die_width}] [expr {-$strip / 2}]] -anchor "left center" -color magenta -size 14 "\u25a0 bound spares"

  save_image -area [list 0 [expr {-$strip}] $die_width [expr {[$die yMax] / $scale}]] -width $width \
    -display_option {Nets/* false} \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Blockages/* false} \
    -display_option {Misc/Instances/Names false} \
    $folder/$name.png
} else {
  # the patch's cells, new or bound spares, with a margin round them, in
  # microns
  set margin 15.0
  set xs {}
  set ys {}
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
  foreach net $changed {
    select -type Net -name $net -highlight 0
  }
  foreach cell $patched {
    select -type Inst -name $cell -highlight 1
  }

  save_image -area $area -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names true} \
    $folder/$name.png
}
exit
