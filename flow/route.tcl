# Global route, repair on its wires, antenna diodes and detailed route of frn

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
sram_hold_uncertainty
source [file dirname [info script]]/modes.tcl
stage_wire_values
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route. It stops on overflow, which is judged here from the congestion report rather
# than after hours of detailed routing.
global_route -congestion_report_file $build/route_congestion.rpt -verbose
puts "route: global route without overflow"

# repair on global routes
estimate_parasitics -global_routing
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt

repair_timing -setup -setup_margin $setup_margin
if {"global_route" in $hold_repair_stages} {
    repair_timing -hold -hold_margin $hold_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
stage_reports global_route

# antennas, on the global routes first
repair_antennas $antenna_diode -ratio_margin 30
check_placement -verbose

# detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $build/route_antenna.rpt]
puts "route: $antenna_count antenna violations after detailed routing"

write_db $build/route.odb
write_def $build/route.def
