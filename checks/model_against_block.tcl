set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set side $::env(SIDE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
source flow/level.tcl

# kit cells of the corner, for the port drivers and, on the block side, every instance
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib

if {$side eq "block"} {
  set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
  read_liberty $sram_folder/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $sram_corners $corner].lib
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
} elseif {$side eq "model"} {
  read_liberty $::env(LIBERTY)
  set library [sta::find_liberty ${design}_$corner]
  if {$library eq "NULL" || $library eq ""} {
    error "no library ${design}_$corner in $::env(LIBERTY)"
  }
  set cell [$library find_liberty_cell $top]
  if {$cell eq "NULL" || $cell eq ""} {
    error "no cell $top in $::env(LIBERTY)"
  }

  # a top level with the block's own ports, so that the same constraints
  # name the same ports on both sides
  set names {}
  set declarations {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    set direction [expr {[sta::liberty_port_direction $port] eq "input" ? "input" : "output"}]
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] [$port name];"
    } elseif {[string match {*\[*\]} [$port name]]} {
      continue
    } else {
      lappend declarations "  $direction [$port name];"
    }
    lappend names [$port name]
  }
  $iterator finish
  set wrapper [file rootname $output].v
  set stream [open $wrapper w]
  puts $stream "module model_top ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $top block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $stream "endmodule"
  close $stream

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(LEF)
  read_verilog $wrapper
  link_design model_top
} else {
  error "SIDE must be block or model, not $side"
}

# clocks at their ports, without uncertainty, so that every figure is the
# block's own; the derates are sign-off's and the chip's
set mode func
set kit ihp
if {[file exists constraints/${design}_period.sdc]} {
  source constraints/${design}_period.sdc
}
source constraints/clocks.sdc
set_clock_uncertainty 0 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads of the port budgets
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell sg13g2_buf_2 [get_ports {rst_* pix_* ring_in ring_shift ring_capture ring_update scan_in[*]}]
set_load 0.030 [get_ports {det_*}]
set_load 0.020 [get_ports {ring_out scan_out[*]}]

# Every port is timed against its clock at the port with a delay of 0, so a
# setup slack reads as the period less the setup figure, and a hold slack on
# an output as the least clock-to-output delay.
set static_ports {clk_core clk_ring scan_mode scan_en}
set ring_ports {ring_in ring_shift ring_capture ring_update ring_out rst_ring_n}
set timed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $static_ports} continue
  set clock [expr {$name in $ring_ports ? "clk_ring" : "clk_core"}]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend timed [list $name $direction $clock]
}

# Resets are asserted asynchronously and have no hold check, as in the
# block's own constraints. Their setup figure is the recovery at the
# synchronizer.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

set stream [open $output w]
puts $stream "side\t$side"
puts $stream "corner\t$corner"
foreach clock {clk_core clk_ring} {
  puts $stream "period\t$clock\t[get_property [get_clocks $clock] period]"
}

proc slack {port kind} {
  set value [get_property [get_ports $port] $kind]
  expr {abs($value) > 1e20 ? "none" : [format %.4f $value]}
}

foreach entry $timed {
  lassign $entry name direction clock
  puts $stream "port\t$name\t$direction\t$clock\t[slack $name slack_max]\t[slack $name slack_min]"
}

# port paths that end in the other clock's domain, where the model and
# the block's crossing bounds would differ
foreach clock {clk_core clk_ring} other {clk_ring clk_core} {
  set inputs [lmap entry $timed {
    lassign $entry name direction port_clock
    if {$direction ne "input" || $port_clock ne $clock} continue
    get_ports $name
  }]
  set outputs [lmap entry $timed {
    lassign $entry name direction port_clock
    if {$direction ne "output" || $port_clock ne $other} continue
    get_ports $name
  }]
  set crossing [llength [find_timing_paths -from $inputs -to [get_clocks $other] -path_delay min_max -group_path_count 1000]]
  incr crossing [llength [find_timing_paths -from [get_clocks $clock] -to $outputs -path_delay min_max -group_path_count 1000]]
  puts $stream "crossing\t$clock\t$other\t$crossing"
}

# the same without derates, which shows what the model gives a chip that
# times it without its own
unset_timing_derate
foreach entry $timed {
  lassign $entry name direction clock
  puts $stream "nominal\t$name\t$direction\t$clock\t[slack $name slack_max]\t[slack $name slack_min]"
}

# clock insertion without derates, as the chip's tree balances against it
foreach clock {clk_core clk_ring} {
  sta::with_output_to_variable text [list report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 4]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> least most]} {
    error "clock latency of $clock not understood: $text"
  }
  puts $stream "insertion\t$clock\t$least\t$most"
}

if {$side eq "block"} {
  # register and SRAM clock pins, for the mean insertion and the SRAM lead
  foreach clock {clk_core clk_ring} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        lappend srams $arrival
      } else {
        lappend registers $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $stream "registers\t$clock\t[llength $registers]\t[format %.4f [tcl::mathfunc::min {*}$registers]]\t[format %.4f $mean]\t[format %.4f [tcl::mathfunc::max {*}$registers]]"
    if {[llength $srams]} {
      puts $stream "sram_pins\t$clock\t[llength $srams]\t[format %.4f [tcl::mathfunc::min {*}$srams]]\t[format %.4f [tcl::mathfunc::max {*}$srams]]"
    }
  }
}
close $stream
puts "wrote $output"
