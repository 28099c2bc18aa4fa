source flow/libraries.tcl
source flow/settings/power.tcl
set run $::env(FLOW_RUN)

read_db $run/scan_swap.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed at its TopMetal2 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset $sram_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $run/power.odb
write_def $run/power.def
