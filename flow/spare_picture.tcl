source flow/libraries.tcl
set run $::env(FLOW_RUN)
set folder [expr {[info exists ::env(PICTURE_FOLDER)] ? $::env(PICTURE_FOLDER) : $run}]
set name [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : "spares"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $run/final.def

# the spare clusters highlighted over the placed cells, wires hidden
select -type Inst -name spare_* -highlight 1

save_image -area [list 0 0 [expr {[[[ord::get_db_block] getDieArea] xMax] / 1000.0}] [expr {[[[ord::get_db_block] getDieArea] yMax] / 1000.0}]] -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $folder/$name.png
exit
