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

source [file dirname [info script]]/spares.tcl

# Each version tie pair's unloaded cell goes beside the loaded one, so that metal alone can swap them.
if {$version_tie_pairs ne ""} {
    set pairs {}
    foreach inst [$block getInsts] {
        if {[regexp $version_tie_pairs [$inst getName] -> pair]} { dict lappend pairs $pair $inst }
    }
    if {![dict size $pairs]} { error "place: no version tie pair matches $version_tie_pairs" }
    dict for {pair cells} $pairs {
        set loaded {}
        set unloaded {}
        foreach inst $cells {
            set net NULL
            foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { lappend loaded $inst; set bit $net } else { lappend unloaded $inst }
        }
        if {[llength $loaded] != 1 || [llength $unloaded] != 1} { error "place: $pair is not one loaded and one unloaded tie" }
        lassign [$loaded getLocation] x y
        $unloaded setLocation [expr {$x + [[$loaded getMaster] getWidth]}] $y
        $unloaded setOrient [$loaded getOrient]
        foreach inst $cells { set_dont_touch [get_cells [$inst getName]] }
        set_dont_touch [get_nets [$bit getName]]
    }
    puts "place: [dict size $pairs] version tie pairs side by side"
}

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
