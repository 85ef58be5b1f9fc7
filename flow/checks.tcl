# Checks that stop the flow: unconstrained endpoints, illegal macros, unconnected supplies

set failures {}

with_output_to_variable setup_problems { check_setup -verbose }
if {[string trim $setup_problems] ne ""} {
    puts $setup_problems
    lappend failures "check_setup reports unconstrained or unclocked logic"
}
with_output_to_variable unconstrained { report_checks -unconstrained -path_delay max -format end -group_path_count 10 }
if {[regexp {\(unconstrained\)|unconstrained} $unconstrained]} {
    lappend failures "unconstrained paths"
}

# macros inside the core, on the grid, apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro [$inst getName] off the manufacturing grid" }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend failures "macro [$inst getName] not fixed" }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "supply $net: $message" }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
    }
}

foreach failure $failures { puts "check: FAIL $failure" }
if {[llength $failures]} { error "check: [llength $failures] failures" }
puts "check: constraints cover every endpoint, macros legal, supplies connected"
