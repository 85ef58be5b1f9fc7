# Fault for the floorplan check: the uplink buffer turned so that its pins face the local FIFO
foreach inst [$block getInsts] {
    if {[string match u_uplink.u_buffer* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
}
