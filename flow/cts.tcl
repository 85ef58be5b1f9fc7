# Clock trees of frn, then setup and hold repair at the slow and fast corners

set corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $build/placed.odb
read_sdc -mode func $::env(FLOW_SDC)
stage_wire_values
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# trees for clk and apb_pclk
set tree_cells [expr {[llength $clock_tree_cells] ? [list -buf_list $clock_tree_cells] : {}}]
clock_tree_synthesis -sink_clustering_size $clock_leaf_size -max_skew $clock_max_skew \
    -max_sink_slew $clock_max_sink_slew {*}$tree_cells
report_cts -out_file $build/cts.rpt

# One buffer beside each clock pin, inside the core, kept through repair. It is common to every
# register of its clock, so the tree's skew stays as built.
set core [$block getCoreArea]
foreach port {clk apb_pclk} {
    set pin [[$block findBTerm $port] getBBox]
    set inset [expr {int(round($clock_port_inset * [$block getDbUnitsPerMicron]))}]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset) / double([$block getDbUnitsPerMicron])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset) / double([$block getDbUnitsPerMicron])}]
    set buffer [insert_buffer -net $port -buffer_cell $clock_port_buffer -location [list $x $y] \
        -buffer_name ${port}_port_buffer -net_name ${port}_port]
    set_dont_touch $buffer
    puts "clock: $port drives $clock_port_buffer [get_full_name $buffer] at $x $y"
}

# Port budgets count from the mean arrival at the registers, so the constraints are read again
# with the tree in place.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
sram_hold_uncertainty
source [file dirname [info script]]/modes.tcl
estimate_parasitics -placement

set clock_nets_mend 1
source [file dirname [info script]]/clock_nets.tcl

# repair
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {"cts" in $hold_repair_stages} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file dirname [info script]]/reports.tcl
stage_reports cts

write_db $build/cts.odb
write_def $build/cts.def
