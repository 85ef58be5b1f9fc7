# Placement of frn: global placement, scan stitching, repair and legalization

source [file dirname [info script]]/setup.tcl

read_db $build/floorplan.odb
read_sdc $::env(FLOW_SDC)
stage_wire_values
set block [ord::get_db_block]
set scan_enable [$block findNet test_se]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# global placement, timing-driven, ideal clocks
global_placement -timing_driven -density $place_density -random_seed 1

source [file dirname [info script]]/scan_stitch.tcl

# A buffer at every port. buffer_ports leaves out inputs under case analysis, so the scan enable and
# test mode get theirs by hand.
buffer_ports
foreach port {test_se test_mode} {
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port -net_name ${port}_port
}
# Ports named in delay_port_buffers get a delay cell as their buffer, held as placed.
foreach {pattern cell} $delay_port_buffers {
    set swapped 0
    foreach port [get_ports $pattern] {
        foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            replace_cell [$inst getName] $cell
            set_dont_touch [get_cells [$inst getName]]
            incr swapped
        }
    }
    if {$swapped == 0} { error "place: no port buffer matched $pattern" }
    puts "place: $swapped port buffers of $pattern are $cell"
}
keep_port_buffers

# electrical repair, then setup
estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 100 -format end > $build/place_ends.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} > $build/place_paths.rpt
report_tns > $build/place_tns.rpt
report_wns > $build/place_wns.rpt
report_worst_slack -max > $build/place_slack.rpt
report_worst_slack -min >> $build/place_slack.rpt
source [file dirname [info script]]/path_units.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_drv.rpt
puts [format "place: wns %.3f ns, tns %.2f ns, hold %.3f ns (ideal clocks)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

source [file dirname [info script]]/checks.tcl

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
