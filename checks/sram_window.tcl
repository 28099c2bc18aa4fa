set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc input_file {name {default ""}} {
  set path [setting $name $default]
  if {$path eq ""} {
    error "sram window: $name is not set"
  }
  if {![file isfile $path]} {
    error "sram window: $name $path does not exist"
  }
  return $path
}

proc number {name default} {
  set value [setting $name $default]
  if {![string is double -strict $value]} {
    error "sram window: $name '$value' is not a number"
  }
  return $value
}

set def [input_file DEF]
set sdc [input_file SDC constraints/nushagak_sld_func.sdc]
set spef_files [dict create slow [input_file SPEF_SLOW] fast [input_file SPEF_FAST]]
set margin [number MARGIN 0.1]
set hold_margin [number HOLD_MARGIN 0.1]
set output [setting OUTPUT ""]
if {$output eq ""} {
  error "sram window: OUTPUT is not set"
}
set parts [dict create slow [file rootname $output]_slow.tsv fast [file rootname $output]_fast.tsv]
set paths_file [file rootname $output]_paths.txt
set classes {read_enable write_enable address write_data byte_mask other}

# Setup and hold need different Liberty corners, and one session holds one,
# so without CORNER the script runs itself once per corner and merges the two.
if {[setting CORNER ""] eq ""} {
  set openroad [auto_execok [setting OPENROAD openroad]]
  if {$openroad eq ""} {
    error "sram window: openroad is not on the path"
  }
  dict for {corner part} $parts {
    file delete $part
    set ::env(CORNER) $corner
    exec {*}$openroad -no_splash -threads [ord::thread_count] -exit [info script] >@ stdout 2>@ stderr
  }
  unset ::env(CORNER)

  # merge by instance
  set rows {}
  dict for {corner part} $parts {
    set channel [open $part]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set header [split [lindex $lines 0] \t]
    foreach line [lrange $lines 1 end] {
      set fields [split $line \t]
      if {[llength $fields] != [llength $header]} {
        error "sram window: unparsed line in $part: $line"
      }
      foreach key $header value $fields {
        dict set rows [lindex $fields 0] $key $value
      }
    }
    dict set counts $corner [expr {[llength $lines] - 1}]
  }
  if {[dict get $counts slow] != [dict get $counts fast] || [dict size $rows] != [dict get $counts slow]} {
    error "sram window: the corners disagree on the SRAMs ([dict get $counts slow] slow, [dict get $counts fast] fast)"
  }

  set columns [list instance clock_pin clock_net_shared registers register_arrival clock_arrival period lead read_slack read_endpoint \
    {*}$classes input_slack binding_class fast_lead hold_write_data hold_inputs hold_inputs_pin hold_margin_met lo hi width]
  set channel [open $output w]
  puts $channel [join $columns \t]
  set table {}
  set period ""
  dict for {instance row} $rows {
    foreach key {period lead read_slack input_slack hold_inputs} {
      set $key [dict get $row $key]
    }
    set lo [expr {$lead - ($read_slack - $margin)}]
    set hi [expr {$lead + ($input_slack - $margin)}]
    dict set row lo [format %.3f $lo]
    dict set row hi [format %.3f $hi]
    dict set row width [format %.3f [expr {$hi - $lo}]]
    dict set row hold_margin_met [expr {$hold_inputs ne "-" && $hold_inputs >= $hold_margin ? "yes" : "no"}]
    puts $channel [join [lmap key $columns {dict get $row $key}] \t]
    lappend table $row
  }
  close $channel

  # readable table, narrowest window first
  set table [lsort -real -index end [lmap row $table {list $row [dict get $row width]}]]
  set shown {instance clock_pin registers lead read_slack read_enable write_enable address write_data byte_mask other
    hold_write_data hold_inputs lo hi width binding_class}
  set titles {instance clock regs lead read rd_en wr_en addr din bm other hold_din hold_all lo hi width binds}
  set widths [lmap key $shown {
    tcl::mathfunc::max [string length [lindex $titles [lsearch $shown $key]]] \
      {*}[lmap entry $table {string length [dict get [lindex $entry 0] $key]}]
  }]
  set line_format [join [lmap width $widths {string cat %-${width}s}] "  "]
  puts ""
  puts "SRAM lead window, clk_core period $period ns, setup margin $margin ns, hold margin $hold_margin ns"
  puts [format $line_format {*}$titles]
  foreach entry $table {
    set row [lindex $entry 0]
    puts [format $line_format {*}[lmap key $shown {dict get $row $key}]]
  }
  puts "lead = mean register clock arrival - SRAM clock arrival (slow, rise, max), hold at fast"
  puts "window \[lo, hi\] = \[lead - (read - $margin), lead + (min input setup - $margin)\]"
  puts "sram window: [llength $table] SRAMs, narrowest [dict get [lindex $table 0 0] instance] [dict get [lindex $table 0 0] width] ns, written to $output"
  exit
}

# one corner
set corner [setting CORNER ""]
if {$corner ni {slow fast}} {
  error "sram window: CORNER must be slow or fast, not $corner"
}
set spef [dict get $spef_files $corner]
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cell_corner sram_corner
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib $sram_folder/lib/${sram_master}_$sram_corner.lib]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram_folder/lef/$sram_master.lef]
foreach file [concat $libraries $lefs] {
  if {![file isfile $file]} {
    error "sram window: $file does not exist"
  }
}

foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $def

# The SPEF is read before the SDC, so that the port budgets count from the
# extracted clock tree, and again after it, because loads that the SDC sets
# after a SPEF are timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set inst
}]
if {![llength $srams]} {
  error "sram window: no $sram_master in $def"
}

proc rise_arrival {pin} {
  get_property $pin arrival_max_rise
}

# registers on the nets of the SRAM's pins, as the clock tree stage finds them
proc neighbours {inst} {
  set found {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      set clock [$cell findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![[$cell getMaster] isBlock]} {
        lappend found "[$cell getName]/CLK"
      }
    }
  }
  lsort -unique $found
}

proc worst {path_delay args} {
  set result {}
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if {![llength $result] || $slack < [lindex $result 0]} {
      set result [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $result
}

proc input_class {name} {
  switch -regexp -- $name {
    {^B_(MEN|REN|WEN)$} { return read_enable }
    {^A_(MEN|REN|WEN)$} { return write_enable }
    {^[AB]_ADDR\[} { return address }
    {^[AB]_DIN\[} { return write_data }
    {^[AB]_BM\[} { return byte_mask }
    default { return other }
  }
}

set period [get_property [get_clocks clk_core] period]
set channel [open [dict get $parts $corner] w]
if {$corner eq "slow"} {
  puts $channel [join [list instance clock_pin clock_net_shared registers register_arrival clock_arrival period lead read_slack read_endpoint {*}$classes input_slack binding_class] \t]
  set_cmd_units -capacitance fF
  close [open $paths_file w]
} else {
  puts $channel [join {instance fast_lead hold_write_data hold_inputs hold_inputs_pin} \t]
}

foreach inst $srams {
  set cell [get_cells [$inst getName]]
  set name [get_full_name $cell]

  # pins by class
  set clock_pins {}
  set read_pins {}
  set class_pins [dict create]
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin lib_pin_name]
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    if {$pin_name in {A_CLK B_CLK}} {
      lappend clock_pins $pin_name $pin [$term getNet]
    } elseif {[string match {*_DOUT\[*} $pin_name]} {
      lappend read_pins $pin
    } elseif {[get_property $pin direction] eq "input" && ![string match *_CLK $pin_name]} {
      dict lappend class_pins [input_class $pin_name] $pin
    }
  }
  if {![llength $clock_pins]} {
    error "sram window: $name has no clock pin connected"
  }

  # lead against the mean of the registers around the SRAM
  set registers [neighbours $inst]
  if {![llength $registers]} {
    error "sram window: $name has no register neighbours"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {rise_arrival [get_pins $pin]}]] / [llength $registers]}]
  set clock_pin ""
  set clock_arrival -Inf
  set nets {}
  foreach {pin_name pin net} $clock_pins {
    lappend nets $net
    set arrival [rise_arrival $pin]
    if {$arrival > $clock_arrival} {
      set clock_arrival $arrival
      set clock_pin $pin_name
    }
  }
  set shared [expr {[llength [lsort -unique $nets]] == 1 && [llength $nets] == 2 ? "yes" : "no"}]
  set lead [expr {$mean - $clock_arrival}]

  if {$corner eq "fast"} {
    lassign {- - -} hold_din hold_all hold_pin
    set din {}
    if {[dict exists $class_pins write_data]} {
      set din [worst min -to [dict get $class_pins write_data]]
    }
    set all [worst min -to [concat {*}[dict values $class_pins]]]
    if {[llength $din]} {
      set hold_din [format %.3f [lindex $din 0]]
    }
    if {[llength $all]} {
      set hold_all [format %.3f [lindex $all 0]]
      set hold_pin [lindex $all 2]
    }
    puts $channel [join [list $name [format %.3f $lead] $hold_din $hold_all $hold_pin] \t]
    continue
  }

  # read paths and the worst input of each class
  if {![llength $read_pins]} {
    error "sram window: $name has no read data pin connected"
  }
  set read [worst max -through $read_pins]
  if {![llength $read]} {
    error "sram window: $name has no timed read path"
  }
  set input_slack ""
  set binding ""
  set slacks {}
  foreach class $classes {
    set path {}
    if {[dict exists $class_pins $class]} {
      set path [worst max -to [dict get $class_pins $class]]
    }
    if {![llength $path]} {
      lappend slacks -
      continue
    }
    lappend slacks [format %.3f [lindex $path 0]]
    if {$input_slack eq "" || [lindex $path 0] < $input_slack} {
      set input_slack [lindex $path 0]
      set binding $class
    }
  }
  if {$input_slack eq ""} {
    error "sram window: $name has no timed input path"
  }
  puts $channel [join [list $name $clock_pin $shared [llength $registers] [format %.4f $mean] [format %.4f $clock_arrival] \
    [format %.3f $period] [format %.3f $lead] \
    [format %.3f [lindex $read 0]] [lindex $read 2] {*}$slacks [format %.3f $input_slack] $binding] \t]

  # worst read, read enable and binding input paths in full
  set report [list -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4]
  set reports [list "read" [list -through $read_pins]]
  foreach class [lsort -unique [list read_enable $binding]] {
    if {[dict exists $class_pins $class]} {
      lappend reports $class [list -to [dict get $class_pins $class]]
    }
  }
  foreach {title selection} $reports {
    set paths [open $paths_file a]
    puts $paths "$name $title path"
    close $paths
    report_checks {*}$report {*}$selection >> $paths_file
  }
}
close $channel
puts "sram window: $corner corner, [llength $srams] SRAMs, period $period ns"
