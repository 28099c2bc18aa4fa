set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set run $::env(FLOW_RUN)
set corner $::env(VIEW_CORNER)
set views $run/views
source flow/level.tcl
file mkdir $views

# one corner's libraries; the SRAM's fast view is characterized at -55 C
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_folder/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $sram_corners $corner].lib
read_db $run/final.odb

# Sign-off's extraction of this corner, with its corner's capacitance
# factor, is the SPEF view and times the models, so that both time the block
# as sign-off does. The flow's own extraction of the same layout gave 3% more
# capacitance, which left the slow model's earliest outputs 0.033 ns late.
# Its date line is set to a fixed text, so that the view rebuilds byte for
# byte and can be held to a digest.
set source [open $::env(VIEW_SPEF) r]
fconfigure $source -translation binary
set spef [read $source]
close $source
if {![regsub -line {^\*DATE .*$} $spef {*DATE "not recorded"} spef]} {
  error "$::env(VIEW_SPEF) has no date line"
}
set target [open $views/${design}_$corner.spef w]
fconfigure $target -translation binary
puts -nonewline $target $spef
close $target
unset spef
read_spef $views/${design}_$corner.spef

# timing model from the functional constraints without port drivers
set ::clock_tree_built 1
read_sdc [constraints views]
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# corner-free views, once
if {$corner ne "slow_1p08V_125C"} {
  exit
}

# The abstract covers every layer in use, TopMetal2 too, where a cover
# would hide the supply pins from the chip's grid. That layer keeps only its
# pins, since the block's TopMetal2 holds nothing but the supply straps.
write_abstract_lef -bloat_occupied_layers $views/covered.lef
set covered [open $views/covered.lef]
set abstract [open $views/$design.lef w]
set skip 0
set obstructions 0
foreach line [split [string trimright [read $covered] \n] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstructions 1
  } elseif {$obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq "TopMetal2"}]
  } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
    set obstructions 0
    set skip 0
  }
  if {!$skip} {
    puts $abstract $line
  }
}
close $abstract
close $covered
file delete $views/covered.lef

# netlists with supplies and fillers for LVS, without them for timing
write_verilog -include_pwr_gnd $views/${design}_power.v
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v

# Both modes' constraints as the chip reads them, flat and with the reference
# registers of the port budgets named. Each read starts its mode afresh, so
# this comes after the timing model.
foreach mode {func shift} {
  read_sdc -mode $mode [constraints $mode]
  write_sdc -mode $mode $views/${design}_$mode.sdc
}
