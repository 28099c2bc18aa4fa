set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/level.tcl
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C

# setup at slow with max RC, hold also at fast with min RC
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_folder/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_folder/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# The platform's wire values are a single nominal set. Each corner gets its
# capacitance scaled by its RC factor, while resistance stays nominal, as in
# sign-off's parasitics.
proc corner_wires {platform factors} {
  set file [open $platform/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  dict for {name factor} $factors {
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc } $line]} {
        continue
      }
      # Cut resistance stays at the technology LEF's value, which extraction
      # and sign-off use; the platform's via values are a tenth of it.
      if {[regexp { -via } $line]} {
        continue
      }
      set words {}
      set scale 0
      foreach word $line {
        if {$scale} {
          set word [expr {$word * $factor}]
          set scale 0
        } elseif {$word eq "-capacitance"} {
          set scale 1
        }
        lappend words $word
      }
      {*}$words -corner $name
    }
  }
}

# extraction rules with the capacitance of every table scaled; a row holds
# spacing, coupling, fringe and resistance
proc corner_rules {rules factor file} {
  set source [open $rules]
  set target [open $file w]
  set scale 0
  while {[gets $source line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
      set scale [expr {$table ne "RESOVER"}]
    } elseif {$scale && [regexp {^[0-9.]+ \S+ \S+ \S+$} $line]} {
      lassign $line spacing coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $spacing [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    }
    puts $target $line
  }
  close $source
  close $target
}

# a copy of a SPEF file with its capacitance unit scaled, as sign-off writes
# the parasitics of each corner
proc corner_spef {nominal factor file} {
  set source [open $nominal]
  set target [open $file w]
  set scaled 0
  while {!$scaled && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $factor PF"
      set scaled 1
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "no capacitance unit of 1 PF in $nominal"
  }
}

# Each corner is timed on the extracted wires with its capacitance scaled by
# its RC factor, as sign-off writes and reads its parasitics.
proc extract_corners {rules factors prefix} {
  extract_parasitics -ext_model_file $rules
  write_spef ${prefix}_nominal.spef
  dict for {corner factor} $factors {
    corner_spef ${prefix}_nominal.spef $factor ${prefix}_$corner.spef
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc read_constraints {} {
  global kit
  set kit ihp
  read_sdc [constraints func]
  # The flow also times the scan enable, which the functional mode holds at
  # 0, so that its tree and the shift paths' hold are built and repaired.
  unset_case_analysis [get_ports scan_en]
  # The flow alone bounds data slew, tighter than the library: on nets that
  # cross the wall, slews near 2 ns made the flow's timing 0.7 ns kinder
  # than sign-off's (run record signoff_relayout).
  set_max_transition 0.8 [current_design]
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
}

