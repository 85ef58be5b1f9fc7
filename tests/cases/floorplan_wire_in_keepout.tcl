# Fault for the floorplan check: a signal wire on Metal2 across the north-east keep-out
set net [$block findNet tgt_ready]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set die [$block getDieArea]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal2] ROUTED
$encoder addPoint [expr {[$die xMax] - 200000}] [expr {[$die yMax] - 20000}]
$encoder addPoint [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
$encoder end
