# Fault for the floorplan check: a lane pin moved 0.42 um from its neighbour on the same layer
set low [$block findBTerm {lane_ax[0]}]
set shape [lindex [[lindex [$low getBPins] 0] getBoxes] 0]
set layer [$shape getTechLayer]
set y [expr {([$shape yMin] + [$shape yMax]) / 2 + 420}]
set bterm [$block findBTerm {lane_ax[5]}]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [$shape xMin] [expr {$y - ([$shape yMax] - [$shape yMin]) / 2}] [$shape xMax] \
    [expr {$y + ([$shape yMax] - [$shape yMin]) / 2}]
$pin setPlacementStatus FIRM
