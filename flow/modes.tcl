# Shift mode beside the functional one, at both corners
# Shift runs both clocks in phase from the tester's clock, so the paths between the two trees are
# timed for hold there and get their own repair. The functional constraints must be read with
# -mode func first, or this mode replaces them.

read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}
