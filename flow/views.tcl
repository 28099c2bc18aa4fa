set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set run $::env(FLOW_RUN)
set corner $::env(VIEW_CORNER)
set views $run/views
set design nushagak_sld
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

# The platform's wire values leave a tenth of the kit's resistance on each via
# cut in the database, and extraction takes cut resistance from there, so the
# technology LEF's values are put back first.
set tech_lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
  } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s+RESISTANCE\s+(\S+)} $line -> ohms]} {
    $layer setResistance $ohms
  } elseif {[regexp {^END } $line]} {
    set layer ""
  }
}
close $tech_lef

# Extraction gives nominal wires. Capacitance is scaled by the corner's factor
# in the SPEF's unit, as sign-off scales it, so that the views time the block
# as sign-off does.
set capacitance_factors {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views/nominal_$corner.spef
set nominal [open $views/nominal_$corner.spef]
set text [read $nominal]
close $nominal
set factor [dict get $capacitance_factors $corner]
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $factor PF\n" text]} {
  error "no capacitance unit of 1 PF in the extracted SPEF"
}
set spef [open $views/${design}_$corner.spef w]
puts -nonewline $spef $text
close $spef
unset text
file delete $views/nominal_$corner.spef
read_spef $views/${design}_$corner.spef

# timing model from the functional constraints without port drivers
set ::clock_tree_built 1
read_sdc constraints/nushagak_sld_views.sdc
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
  read_sdc -mode $mode constraints/nushagak_sld_$mode.sdc
  write_sdc -mode $mode $views/nushagak_sld_$mode.sdc
}
