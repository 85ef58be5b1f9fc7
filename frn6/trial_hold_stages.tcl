# Trial after release 2.1 (run record route_frn6_04, hold cells by stage): frn6's settings with hold
# repaired only where the wires are known. In route_frn6_04, 1,038 of the 1,354 hold cells went in at
# the clock tree stage, on placement estimates, and no later stage takes out what they buy beyond the
# margin. TRIAL_HOLD_STAGES names the stages that still repair hold ahead of the routed repair:
# "global_route" (default here) or "" (the routed repair alone).
# make BUILD=build/frn6_trial_hold/flow DESIGN_JSON=design_frn6.json LEVEL_SETTINGS=frn6/trial_hold_stages.tcl \
#     SIGNOFF_CONFIG=frn6 REVISION=frn6 finish
# It keeps release 2.1's plain port buffers on the lane inputs.
source [file join [file dirname [info script]] settings.tcl]
set delay_port_buffers {}
set hold_repair_stages [expr {[info exists ::env(TRIAL_HOLD_STAGES)] ? $::env(TRIAL_HOLD_STAGES) : "global_route"}]
