# Trial after release 2.0 (run record route_frn6_03, Clock tree and hold cells): route_frn6_03's
# settings with the clock trees built from buffers and inverters named to the tree builder, which for
# route_frn6_03 picked buffers alone. frn6's settings have since named the same cells and lowered the
# hold margin, and the lane inputs have delay cells as port buffers; this file keeps the trial's
# margin of 0.05 ns and plain port buffers, so that it rebuilds the trial's layout.
# make BUILD=build/frn6_trial/flow DESIGN_JSON=design_frn6.json LEVEL_SETTINGS=frn6/trial_tree_cells.tcl \
#     SIGNOFF_CONFIG=frn6 REVISION=frn6 finish
source [file join [file dirname [info script]] settings.tcl]
set hold_margin 0.05
set delay_port_buffers {}
