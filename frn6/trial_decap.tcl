# Trial of decoupling fill (run record fill_frn6_01): frn6's settings with decap cells in the fill,
# which is placed after detailed routing.
# make BUILD=build/decapB/flow DESIGN_JSON=design_frn6.json LEVEL_SETTINGS=frn6/trial_decap.tcl \
#     SIGNOFF_CONFIG=frn6 REVISION=frn6 finish
source [file join [file dirname [info script]] settings.tcl]

# fill
# The decap cells take every gap of the fill that they fit. Beside every neighbour and routed via
# the kit's Metal1 rules pass (fill_frn6_01), so they need not go in before routing.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
