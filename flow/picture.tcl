source flow/libraries.tcl
set run $::env(FLOW_RUN)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
set name [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : $stage}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
set folder [expr {[info exists ::env(PICTURE_FOLDER)] ? $::env(PICTURE_FOLDER) : $run}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $run/$stage.def

save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $folder/$name.png
