# Fault for the floorplan check: a standard cell placed in the keep-out corner
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setLocation [expr {[$die xMax] - 50000}] [expr {[$die yMax] - 50000}]
        break
    }
}
