source flow/libraries.tcl
source [settings floorplan]
source [settings route]
set run $::env(FLOW_RUN)

# A scratch layout read from the patched DEF. The router also moves the
# wires of nets that it was not asked to route, clock trunks among them, so
# every net but the changed ones becomes special here, with its wires as
# special wires that the router must keep clear of. Only the changed nets'
# wiring leaves this session.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $run/eco_netlist.def
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set file [open $run/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

set held {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held with $shapes shapes, [llength $changed] nets to route"

foreach name $changed {
  if {[[$block findNet $name] isSpecial]} {
    error "eco: changed net $name is special"
  }
}

# the changed nets alone, with the flow's global route capacity
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "route: global route, changed nets"
global_route -verbose -congestion_report_file $run/eco_congestion.rpt
detailed_route -output_drc $run/eco_route_drc.rpt -verbose 1
check_antennas -report_file $run/eco_antenna.rpt

# The held wires stay behind: some of their patches are too thin for
# special wiring in a DEF, and only the changed nets are wanted.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $run/eco_route.def
