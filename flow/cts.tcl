# Clock trees of frn, then setup and hold repair at the slow and fast corners

set corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $build/placed.odb
read_sdc -mode func $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# trees for clk and apb_pclk
clock_tree_synthesis -sink_clustering_size $clock_leaf_size -max_skew $clock_max_skew \
    -max_sink_slew $clock_max_sink_slew
report_cts -out_file $build/cts.rpt

# Port budgets count from the mean arrival at the registers, so the constraints are read again
# with the tree in place.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
source [file dirname [info script]]/modes.tcl
estimate_parasitics -placement

set clock_nets_mend 1
source [file dirname [info script]]/clock_nets.tcl

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file dirname [info script]]/reports.tcl
stage_reports cts

write_db $build/cts.odb
write_def $build/cts.def
