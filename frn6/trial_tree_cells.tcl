# Trial after release 2.0 (run record route_frn6_03, Clock tree and hold cells): frn6's settings,
# with the clock trees built from buffers and inverters named to the tree builder, which for
# route_frn6_03 picked buffers alone. Not a setting of any released layout.
# make BUILD=build/frn6_trial/flow DESIGN_JSON=design_frn6.json LEVEL_SETTINGS=frn6/trial_tree_cells.tcl \
#     SIGNOFF_CONFIG=frn6 REVISION=frn6 finish
source [file join [file dirname [info script]] settings.tcl]
set clock_tree_cells {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
