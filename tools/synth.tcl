# usage: gatesyn tools/synth.tcl KIT OUTPUT_FOLDER, with the design's top,
# files, defines and functional constraints in DESIGN_TOP, DESIGN_FILES,
# DESIGN_DEFINES and DESIGN_SDC
lassign $argv kit output
set top $::env(DESIGN_TOP)
set platforms $::env(FLOW_HOME)/platforms
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
file mkdir $output

# libraries at the slow corner, macros last
if {$kit eq "ihp"} {
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_liberty $platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  read_lef -tech $platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef -library $platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  read_lef -library $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  # scan flops come in by the swap after the floorplan, and delay cells only with hold repair
  set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
  set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
} elseif {$kit eq "sky130"} {
  set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty $sram/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_lef -tech $platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef -library $platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
  read_lef -library $sram/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
  set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sdlclkp* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
} else {
  error "unknown kit $kit"
}

# registers as written, for the register checks of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the design's own files, package first and the rest in name order
set sources [lsearch -all -inline -glob $::env(DESIGN_FILES) *_pkg.sv]
foreach file [lsort $::env(DESIGN_FILES)] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
set defines {}
foreach define $::env(DESIGN_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$sources

read_sdc -read_dir /opt/signoff $::env(DESIGN_SDC)

synthesize -stages $output/stages

report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_design_area > $output/area.txt
report_checks -path_count 20 > $output/paths.txt
write_netlist $output/$top.v
