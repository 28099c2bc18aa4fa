set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/level.tcl
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_folder/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$corner.lib
