# Current density of the supply grid against the technology LEF's DCCURRENTDENSITY

set def $::env(CURRENT_DEF)
set tables $::env(CURRENT_FILES)
set limit_lef $::env(LIMIT_LEF)
set failures 0

proc fail {text} { puts "FAIL $text"; incr ::failures }
proc stop {text} { puts "FAIL current: $text"; exit 1 }

foreach file [list $def $limit_lef {*}$tables] {
    if {![file readable $file]} { stop "cannot read $file" }
}
if {![llength $tables]} { stop "no current tables given" }

# limits in mA per um of width, and on a cut layer in mA a cut, as the kit gives them
set limits {}
set stream [open $limit_lef]
set layer ""
while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
        LAYER { set layer [lindex $words 1] }
        TYPE { if {$layer ne ""} { dict set types $layer [string trimright [lindex $words 1] ";"] } }
        END { if {[lindex $words 1] eq $layer} { set layer "" } }
        DCCURRENTDENSITY {
            if {$layer eq "" || [lindex $words 1] ne "AVERAGE" || ![string is double -strict [lindex $words 2]] || [lindex $words 3] ne ";"} {
                close $stream
                stop "cannot read '[string trim $line]' in [file tail $limit_lef]"
            }
            dict set limits $layer [lindex $words 2]
        }
    }
}
close $stream
if {![dict size $limits]} { stop "no DCCURRENTDENSITY in [file tail $limit_lef]" }

# layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $sram_views/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set bin [expr {20 * $dbu}]

proc bins {x1 y1 x2 y2} {
    set keys {}
    for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
        for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} { lappend keys $i,$j }
    }
    return $keys
}

proc gap {x y box} {
    lassign $box x1 y1 x2 y2
    expr {hypot(max(0, $x1 - $x, $x - $x2), max(0, $y1 - $y, $y - $y2))}
}

proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 - 1 && $x <= $x2 + 1 && $y >= $y1 - 1 && $y <= $y2 + 1}
}

# The solver splits a via array into several resistors, so currents are summed per via.
# A segment off the net's wires and macro pins (into a cell's pin) is taken at the layer's
# minimum width, and a via that can't be found as one cut.
foreach table $tables {
    set net_name [lindex [split [file tail $table] .] 0]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} { fail "current: no supply net $net_name in [file tail $def]"; continue }

    # wires, vias and macro pins of the net, by layer and bin
    array unset wires
    array unset vias
    set via_list {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                set cuts 0
                set routing {}
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {[$layer getType] eq "CUT"} {
                        incr cuts
                        set cut_layer [$layer getName]
                        continue
                    }
                    lappend routing [$layer getName]
                    set plate [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                    foreach key [bins {*}$plate] { lappend wires([$layer getName],$key) $plate }
                }
                set id [llength $via_list]
                lappend via_list [list [lsort -unique $routing] $cut_layer $cuts $corners]
                foreach key [bins {*}$corners] { lappend vias($key) $id }
            } else {
                foreach key [bins {*}$corners] { lappend wires([[$box getTechLayer] getName],$key) $corners }
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            set plate [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            foreach key [bins {*}$plate] { lappend wires([$layer getName],$key) $plate }
        }
    }
    set via_current [lrepeat [llength $via_list] 0.0]

    set stream [open $table]
    gets $stream header
    if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
        close $stream
        stop "[file tail $table]: unknown header '$header'"
    }
    set row 1
    set worst {}
    set segments 0
    set narrow 0
    set lone_cuts 0
    while {[gets $stream line] >= 0} {
        incr row
        set fields [split $line ,]
        lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
        if {[llength $fields] != 7 || ![string is double -strict $x0] || ![string is double -strict $y0] \
                || ![string is double -strict $x1] || ![string is double -strict $y1] || ![string is double -strict $amperes]} {
            close $stream
            stop "[file tail $table] line $row: cannot read '$line'"
        }
        foreach layer [list $layer0 $layer1] {
            if {[$tech findLayer $layer] eq "NULL"} { close $stream; stop "[file tail $table] line $row: unknown layer $layer" }
        }
        set milliamperes [expr {abs($amperes) * 1000.0}]
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        set key "[expr {($x0 + $x1) / 2 / $bin}],[expr {($y0 + $y1) / 2 / $bin}]"
        incr segments

        if {$layer0 ne $layer1} {
            # The solver's nodes can lie a few um off the via, so the nearest via of the two
            # layers within 5 um of the segment takes its current.
            set found -1
            set best [expr {5 * $dbu}]
            foreach near [bins [expr {min($x0, $x1) - $bin}] [expr {min($y0, $y1) - $bin}] [expr {max($x0, $x1) + $bin}] [expr {max($y0, $y1) + $bin}]] {
                if {![info exists vias($near)]} continue
                foreach id $vias($near) {
                    lassign [lindex $via_list $id] routing cut_layer cuts corners
                    if {$routing ne [lsort [list $layer0 $layer1]]} continue
                    set distance [expr {min([gap $x0 $y0 $corners], [gap $x1 $y1 $corners])}]
                    if {$distance < $best} { set best $distance; set found $id }
                }
            }
            if {$found >= 0} {
                lset via_current $found [expr {[lindex $via_current $found] + $milliamperes}]
                continue
            }
            # a via of a macro's or a cell's own, or one that the solver placed apart
            set lower [lindex [lsort -command {apply {{a b} { expr {[[$::tech findLayer $a] getRoutingLevel] - [[$::tech findLayer $b] getRoutingLevel]} }}} [list $layer0 $layer1]] 0]
            set cut_layer [[[$tech findLayer $lower] getUpperLayer] getName]
            if {![dict exists $limits $cut_layer]} { close $stream; stop "no current limit for $cut_layer" }
            set ratio [expr {$milliamperes / [dict get $limits $cut_layer]}]
            set place [format "%.2f %.2f" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
            set text [format "%.3g mA through one cut at (%s)" $milliamperes $place]
            incr lone_cuts
            set layer $cut_layer
        } else {
            set horizontal [expr {abs($y1 - $y0) <= 1}]
            set vertical [expr {abs($x1 - $x0) <= 1}]
            set width 0
            if {[info exists wires($layer0,$key)]} {
                foreach corners $wires($layer0,$key) {
                    if {![inside $x0 $y0 $corners] || ![inside $x1 $y1 $corners]} continue
                    lassign $corners left bottom right top
                    set across [expr {$horizontal ? $top - $bottom : ($vertical ? $right - $left : min($right - $left, $top - $bottom))}]
                    set along [expr {$horizontal ? $right - $left : ($vertical ? $top - $bottom : max($right - $left, $top - $bottom))}]
                    if {$along >= $across && $across > $width} { set width $across }
                }
            }
            if {$width == 0} {
                set width [[$tech findLayer $layer0] getWidth]
                incr narrow
            }
            set layer $layer0
            if {![dict exists $limits $layer]} { close $stream; stop "no current limit for $layer" }
            set microns [expr {double($width) / $dbu}]
            set ratio [expr {$milliamperes / $microns / [dict get $limits $layer]}]
            set place [format "%.2f %.2f" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
            set text [format "%.3g mA in %.2f um at (%s)" $milliamperes $microns $place]
        }
        if {![dict exists $worst $layer] || $ratio > [lindex [dict get $worst $layer] 0]} {
            dict set worst $layer [list $ratio $text]
        }
    }
    close $stream
    if {$segments == 0} { fail "current: [file tail $table] holds no segment"; continue }

    # vias, per cut
    foreach entry $via_list milliamperes $via_current {
        lassign $entry routing cut_layer cuts corners
        if {$milliamperes == 0.0} continue
        if {![dict exists $limits $cut_layer]} { stop "no current limit for $cut_layer" }
        set ratio [expr {$milliamperes / $cuts / [dict get $limits $cut_layer]}]
        if {![dict exists $worst $cut_layer] || $ratio > [lindex [dict get $worst $cut_layer] 0]} {
            lassign $corners left bottom right top
            set place [format "%.2f %.2f" [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]]
            dict set worst $cut_layer [list $ratio [format "%.3g mA through %d cuts at (%s)" $milliamperes $cuts $place]]
        }
    }

    puts "current: $net_name, $segments segments, $narrow off the net's wires at minimum width, $lone_cuts via resistors outside its vias"
    foreach layer [lsort -command {apply {{a b} { expr {[[$::tech findLayer $a] getNumber] - [[$::tech findLayer $b] getNumber]} }}} [dict keys $worst]] {
        lassign [dict get $worst $layer] ratio text
        set unit [expr {[dict get $types $layer] eq "CUT" ? "mA a cut" : "mA/um"}]
        set line [format "current: %s %s worst %.3f of %s %s, %s" $net_name $layer $ratio [dict get $limits $layer] $unit $text]
        if {$ratio > 1.0} { fail $line } else { puts "ok   $line" }
    }
}

puts "check_current: $failures failures"
if {$failures} { exit 1 }
