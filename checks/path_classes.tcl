# Worst slack by path class, on a flow database (FLOW_RUN and STAGE, placed
# or cts, timed as the flow times it at both corners) or on a routed DEF with
# sign-off's extraction of one corner (DEF, SPEF, CORNER slow or fast).
source flow/level.tcl
set output $::env(OUTPUT)

if {[info exists ::env(STAGE)]} {
  source flow/corners.tcl
  source [settings cts]
  read_db $::env(FLOW_RUN)/$::env(STAGE).odb
  if {$::env(STAGE) ne "placed"} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$::env(STAGE) ne "placed"} {
    set_propagated_clock [all_clocks]
  }
  corner_wires $platform $rc_factors
  estimate_parasitics -placement
  set checks {max slow min fast}
  set source "run $::env(FLOW_RUN), stage $::env(STAGE), flow estimate"
} else {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $::env(CORNER)]
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $::env(CORNER)]
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  read_liberty $sram_folder/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
  read_def $::env(DEF)

  # the SPEF again after the SDC, whose loads are timed wrongly until then
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
  read_sdc [constraints func]
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set checks [expr {$::env(CORNER) eq "slow" ? {max {}} : {min {}}}]
  set source "[file tail $::env(DEF)] with [file tail $::env(SPEF)]"
}

set block [ord::get_db_block]

# the kit cell or macro of a pin's instance; a port has none
proc master_of {name} {
  if {[string first / $name] < 0} {
    return ""
  }
  get_property [get_cells -of_objects [get_pins $name]] ref_name
}

proc macro_pin {name} {
  expr {[master_of $name] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"}
}

# classes of a setup path, first match wins
proc setup_class {start end role} {
  set pin [lindex [split $end /] end]
  if {[string match *recovery* $role]} {
    return reset_recovery
  }
  if {[string match det_* $end]} {
    return det_outputs
  }
  if {[string match pix_valid $start] && [string match *u_boxcar_ram* $end] && [macro_pin $end]} {
    return pix_valid_boxcar_enable
  }
  if {[macro_pin $end]} {
    if {[regexp {^B_(MEN|REN)} $pin]} {
      return sram_read_enable
    }
    if {[regexp {^A_(MEN|WEN)} $pin]} {
      return sram_write_enable
    }
    if {[regexp {^._ADDR} $pin]} {
      return sram_address
    }
    return sram_write_data
  }
  if {[macro_pin $start]} {
    return sram_read
  }
  if {[string match sg13g2_slgcp* [master_of $end]] || [string match sg13g2_lgcp* [master_of $end]]} {
    return clock_gate_enable
  }
  if {[string match pix_* $start]} {
    return pixel_inputs
  }
  if {[string match u_integrator.* $end]} {
    return integrator
  }
  return other_registers
}

proc hold_class {start end role} {
  set pin [lindex [split $end /] end]
  if {[macro_pin $end]} {
    if {[regexp {^A_DIN} $pin]} {
      return sram_write_data_hold
    }
    return sram_other_input_hold
  }
  if {[string match *removal* $role]} {
    return reset_removal
  }
  if {[string match det_* $end]} {
    return det_outputs_hold
  }
  return register_hold
}

set classes [dict create]
foreach {delay corner} $checks {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set ends [find_timing_paths -path_delay $delay {*}$corner_option -group_path_count 1000000 -endpoint_path_count 1 -slack_max 3.0]
  foreach path $ends {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set role [$path check_role]
    set slack [sta::time_sta_ui [$path slack]]
    set class [${kind}_class $start $end $role]
    if {![dict exists $classes $class]} {
      dict set classes $class [list $kind $slack 0 $start $end]
    }
    lassign [dict get $classes $class] - worst failing worst_start worst_end
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_start $start
      set worst_end $end
    }
    dict set classes $class [list $kind $worst $failing $worst_start $worst_end]
  }
}
if {![dict size $classes]} {
  error "path classes: no path within 3 ns of failing"
}

set stream [open $output w]
puts $stream "# $source"
puts $stream [join {class check worst_slack negative_endpoints startpoint endpoint} \t]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] kind worst failing start end
  puts $stream [join [list $class $kind [format %.3f $worst] $failing $start $end] \t]
  puts [format "%-26s %-5s %8.3f %6d  %s -> %s" $class $kind $worst $failing $start $end]
}
close $stream
