# Fault for the floorplan check: a lane pin moved to the east edge
set bterm [$block findBTerm {lane_ax[0]}]
set pin [lindex [$bterm getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
set right [[$block getDieArea] xMax]
odb::dbBox_create $pin $layer [expr {$right - 400}] 100000 $right 100200
$pin setPlacementStatus FIRM
