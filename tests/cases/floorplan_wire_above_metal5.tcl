# Fault for the floorplan check: a signal wire on TopMetal1
set net [$block findNet tgt_ready]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 200000 100000
$encoder end
