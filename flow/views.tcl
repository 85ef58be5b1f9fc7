# Hand-off views of the routed frn for one corner: Liberty, and at the slow corner also LEF and SDC
# VIEW_CORNER=slow|typ|fast; one session a corner, since a model written with several corners loaded
# takes the slow clock-to-output for every one.

set corners $::env(VIEW_CORNER)
source [file dirname [info script]]/setup.tcl

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build/final.spef
file mkdir $build/views

# The driving cell on a clock port would be counted into every arc of the model.
set_drive 0 [get_ports {clk apb_pclk}]
write_timing_model -library_name frn_$corners $build/views/frn_$corners.lib

if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/frn.lef
    write_sdc $build/views/frn_func.sdc
    file copy -force $build/final.v $build/views/frn.v
    file copy -force $build/final.spef $build/views/frn.spef
    file copy -force $build/final.gds $build/views/frn.gds
}
puts "views: $corners written"
