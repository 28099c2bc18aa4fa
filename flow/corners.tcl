set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C

# setup at slow with max RC, hold also at fast with min RC
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_folder/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_folder/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# The platform's wire values are a single nominal set. Each corner gets them
# scaled by its RC factor, which is applied to every value of the script.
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
        } elseif {$word in {-resistance -capacitance}} {
          set scale 1
        }
        lappend words $word
      }
      {*}$words -corner $name
    }
  }
}

proc read_constraints {} {
  global kit
  set kit ihp
  read_sdc constraints/nushagak_sld_func.sdc
  # The flow also times the scan enable, which the functional mode holds at
  # 0, so that its tree and the shift paths' hold are built and repaired.
  unset_case_analysis [get_ports scan_en]
  # The flow alone bounds data slew, tighter than the library: on nets that
  # cross the wall, slews near 2 ns made the flow's timing 0.7 ns kinder
  # than sign-off's (run record signoff_relayout).
  set_max_transition 0.8 [current_design]
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
}

