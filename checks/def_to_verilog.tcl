set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(DEF)

# physical-only cells carry no logic
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match sg13g2_fill_* [$cell getName]] || [string match sg13g2_decap_* [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VERILOG)
