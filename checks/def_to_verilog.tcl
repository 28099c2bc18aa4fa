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
# The spare cells stand for no RTL: their inputs are tied and their outputs
# open, which the spare check measures. They are left out with their tie
# nets, since a spare register has no partner in the equivalence proof.
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z][0-9]{2}_[a-z0-9]+$} [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr spares
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_[a-z][0-9]{2}_tie(lo|hi)[0-9]_out$} [$net getName]] && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "def_to_verilog: $spares spare cells left out"

write_verilog -remove_cells $physical $::env(VERILOG)
