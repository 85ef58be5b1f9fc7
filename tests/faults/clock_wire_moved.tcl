# Planted fault of the clock wire check: one segment of a clock net moves by 0.48 um across its
# direction, and the database is written back in place.
#   tclsh tests/faults/clock_wire_moved.tcl DATABASE NET
# Under tclsh the script runs itself again in the layout tool that tools/tools.mk names.

if {[info commands read_db] eq ""} {
    lassign $argv database net
    set tool [exec make --no-print-directory -s -f tools/tools.mk --eval {layout-tool: ; @echo $(LAYOUT_TOOL)} layout-tool]
    set env(FAULT_DB) $database
    set env(FAULT_NET) $net
    puts [exec $tool -threads 1 -no_init -no_splash -exit [info script] 2>@1]
    exit 0
}

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set net [$block findNet $::env(FAULT_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "clock_wire_moved: no routed net $::env(FAULT_NET)" }

# the wire as a list of steps
set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
set steps {}
while {[set opcode [lindex $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch -- $opcode {
        PATH { lappend steps [list PATH [$decoder getLayer] [$decoder getWireType] [$decoder getRule]] }
        POINT - POINT_EXT { lappend steps [list POINT {*}[$decoder getPoint]] }
        TECH_VIA { lappend steps [list TECH_VIA [$decoder getTechVia]] }
        VIA { lappend steps [list VIA [$decoder getVia]] }
        RECT { lappend steps [list RECT {*}[$decoder getRect]] }
        ITERM { lappend steps [list ITERM [$decoder getITerm]] }
        BTERM { lappend steps [list BTERM [$decoder getBTerm]] }
        RULE {}
        default { error "clock_wire_moved: $opcode steps are not handled" }
    }
}

# The first path of two points moves across its direction.
set moved 0
for {set i 0} {$i + 2 < [llength $steps]} {incr i} {
    lassign [lindex $steps $i] kind
    lassign [lindex $steps [expr {$i + 1}]] first x0 y0
    lassign [lindex $steps [expr {$i + 2}]] second x1 y1
    set after [lindex [lindex $steps [expr {$i + 3}]] 0]
    if {$kind ne "PATH" || $first ne "POINT" || $second ne "POINT" || $after ni {PATH {}}} continue
    set dx [expr {$y0 == $y1 ? 0 : 480}]
    set dy [expr {$y0 == $y1 ? 480 : 0}]
    lset steps [expr {$i + 1}] [list POINT [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
    lset steps [expr {$i + 2}] [list POINT [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
    puts "clock_wire_moved: [$net getName] segment on [[lindex [lindex $steps $i] 1] getName] from $x0 $y0 $x1 $y1 moved by $dx $dy"
    set moved 1
    break
}
if {!$moved} { error "clock_wire_moved: [$net getName] has no path of two points" }

set encoder [odb::dbWireEncoder]
$encoder begin [$net getWire]
foreach step $steps {
    set arguments [lrange $step 1 end]
    switch -- [lindex $step 0] {
        PATH {
            lassign $arguments layer type rule
            if {$rule eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
        }
        POINT { $encoder addPoint {*}$arguments }
        TECH_VIA { $encoder addTechVia {*}$arguments }
        VIA { $encoder addVia {*}$arguments }
        RECT { $encoder addRect {*}$arguments }
        ITERM { $encoder addITerm {*}$arguments }
        BTERM { $encoder addBTerm {*}$arguments }
    }
}
$encoder end
write_db $::env(FAULT_DB)
