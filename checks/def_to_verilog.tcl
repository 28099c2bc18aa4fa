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

# A spare stands for no RTL while every input is on a spare tie and its
# output is open, so it is left out, and a spare tie once nothing is left on
# its net. A spare register has no partner in the equivalence proof. Bound
# spares stay with the ties that feed them, so the proof covers them.
set block [ord::get_db_block]
set gates {}
set ties {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z][0-9]{2}_[a-z0-9]+$} [$inst getName]]} {
    continue
  }
  set tie 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie 0
    }
  }
  if {$tie} {
    lappend ties $inst
  } else {
    lappend gates $inst
  }
}

proc loaded {net} {
  expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}
}

# nets of the spare ties
set tie_nets {}
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tie_nets [[$iterm getNet] getName] 1
    }
  }
}

# unused gates and flops
set left_out 0
set emptied {}
foreach inst $gates {
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![dict exists $tie_nets [$net getName]])} {
      set unused 0
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [loaded $net]} {
      set unused 0
    }
  }
  if {!$unused} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      dict set emptied [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr left_out
}

# ties that feed nothing now
foreach inst $ties {
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[loaded $net]} {
        set unused 0
      } else {
        dict set emptied [$net getName] 1
      }
    }
  }
  if {$unused} {
    odb::dbInst_destroy $inst
    incr left_out
  }
}

# nets left without pins
foreach name [dict keys $emptied] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "def_to_verilog: $left_out spare cells left out, [expr {[llength $gates] + [llength $ties] - $left_out}] kept"

write_verilog -remove_cells $physical $::env(VERILOG)
