# Final checks, fill and the views of the routed frn: DEF, netlist, SPEF and GDS

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
sram_hold_uncertainty
source [file dirname [info script]]/modes.tcl
stage_wire_values
set block [ord::get_db_block]

# clock and shift enable trees as the ECO left them
set clock_nets_mend 0
source [file dirname [info script]]/clock_nets.tcl

# fill
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

# decap count and area
if {[llength $decap_cells]} {
    set micron [$block getDbUnitsPerMicron]
    set decap_count [dict create]
    set decap_area 0.0
    set fill_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        set fill_area [expr {$fill_area + $area}]
        if {[$master getName] in $decap_cells} {
            dict incr decap_count [$master getName]
            set decap_area [expr {$decap_area + $area}]
        }
    }
    puts [format "finish: decap cells %s, %.0f of %.0f um2 of fill" $decap_count $decap_area $fill_area]
}

# checks of the routed design
detailed_route -check_only -output_drc $build/final_drc.rpt
set fh [open $build/final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $fh]]
close $fh
set antenna_count [check_antennas -report_file $build/final_antenna.rpt]
puts "finish: $drc_count routing violations, $antenna_count antenna violations"

# timing on extracted wires, both corners from the nominal extraction
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $build/final.spef
stage_reports final

# views
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc
stream_gds $build/final.gds $platform/sg13g2.lyt [list \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $sram_views/gds/$sram_2p.gds \
    $sram_views/gds/$sram_1p.gds]
puts "finish: final.def, final.v, final.spef and final.gds written"
