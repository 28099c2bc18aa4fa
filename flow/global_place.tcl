source flow/libraries.tcl
source [settings floorplan]
source [settings place]
set run $::env(FLOW_RUN)

read_db $run/power.odb
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $run/global_place.odb
write_def $run/global_place.def
