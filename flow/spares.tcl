# Spare cells in islands over the globally placed logic, closer together among the control registers

if {![llength $spare_kinds]} return

set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "spares: no cell $name"
}

proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc spare_is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]
}

proc spare_is_diode {master} {
    expr {[$master getType] eq "CORE_ANTENNACELL"}
}

proc spare_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

# clock port behind a clock pin, through clock gates
proc spare_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver [spare_driver $net]
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# root of a repeater tree above a net, and the inversions between them
proc spare_tree_root {net} {
    set inversions 0
    while 1 {
        set driver [spare_driver $net]
        if {$driver eq "" || ![spare_is_repeater $driver]} break
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} { incr inversions }
        set net [$input getNet]
    }
    list $net [expr {$inversions % 2}]
}

# nets of a repeater tree with their inversions from the root
proc spare_tree_nets {root} {
    set nets [list [list $root 0]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        lassign [lindex $nets $i] net parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![spare_is_repeater [$iterm getInst]]} continue
            set inst [$iterm getInst]
            set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {($parity + $inverting) % 2}]]
                }
            }
        }
    }
    return $nets
}

# logic, ports and control registers as placed
set control_pattern [join $spare_modules |]
set logic {}
set control {}
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set center [spare_center $inst]
    lappend logic $center
    if {[$inst findITerm RESET_B] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        lappend flops $inst
        if {[regexp $control_pattern [$inst getName]]} { lappend control $center }
    }
}
if {![llength $control]} { error "spares: no register matches spare_modules" }

# Port buffers come later, at the pins.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# island contents: gates, flip-flops, diodes, then ties at most max_fanout inputs each
set flop_master [spare_master [dict get $scan_flop_map $spare_flop_master]]
set content {}
set tied_pins 0
foreach {kind name count} $spare_kinds {
    set master [spare_master $name]
    for {set i 0} {$i < $count} {incr i} { lappend content [list $kind $master] }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![spare_is_diode $master]} { incr tied_pins $count }
    }
}
foreach {kind port} [concat $spare_flops $spare_local_flops] {
    lappend content [list $kind $flop_master]
}
set tie_masters [list [spare_master sg13g2_tielo] [spare_master sg13g2_tiehi]]
set tie_count [expr {int(ceil(double($tied_pins) / $max_fanout))}]
for {set i 0} {$i < $tie_count} {incr i} {
    set master [lindex $tie_masters [expr {$i % 2}]]
    lappend content [list [string range [$master getName] 7 end] $master]
}

# The island is about square, its cells spread over rows by width.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set total_width 0
foreach item $content { incr total_width [[lindex $item 1] getWidth] }
set island_rows [expr {max(1, int(round(sqrt(double($total_width) / $row_height))))}]
set island_width [expr {int(ceil(double($total_width) / $island_rows / $site_width)) * $site_width + 4 * $site_width}]
set island_height [expr {$island_rows * $row_height}]

# row segments by height, for a footprint clear of macros, halos and the keep-out
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $row_spans]]
set offsets {}
for {set dx -150} {$dx <= 150} {incr dx 3} {
    for {set dy -150} {$dy <= 150} {incr dy 3} { lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy] }
}
set offsets [lsort -real -index 0 $offsets]
set islands {}

# rows of a footprint centred near x y, or empty where it does not fit
proc spare_fit {x y} {
    global island_rows island_width island_height row_height row_bottoms row_spans islands
    set bottom [expr {$y - $island_height / 2}]
    set first [lsearch -sorted -integer -bisect $row_bottoms $bottom]
    if {$first < 0} { return {} }
    if {$bottom - [lindex $row_bottoms $first] > $row_height / 2 && $first + 1 < [llength $row_bottoms]} { incr first }
    set x1 [expr {$x - $island_width / 2}]
    set x2 [expr {$x1 + $island_width}]
    set rows {}
    for {set i 0} {$i < $island_rows} {incr i} {
        set row_y [lindex $row_bottoms [expr {$first + $i}]]
        if {$row_y eq "" || $row_y != [lindex $row_bottoms $first] + $i * $row_height} { return {} }
        set found ""
        foreach span [dict get $row_spans $row_y] {
            lassign $span low high orient
            if {$low <= $x1 && $x2 <= $high} { set found [list $row_y $low $orient] }
        }
        if {$found eq ""} { return {} }
        lappend rows $found
    }
    set y1 [lindex $rows 0 0]
    foreach island $islands {
        lassign [dict get $island box] ox1 oy1 ox2 oy2
        if {$x1 < $ox2 + 2 * $row_height && $ox1 < $x2 + 2 * $row_height && $y1 < $oy2 + $row_height && $oy1 < $y1 + $island_height + $row_height} { return {} }
    }
    return $rows
}

proc spare_place_island {x y} {
    global offsets dbu islands island_width island_height
    foreach offset $offsets {
        lassign $offset -> dx dy
        set cx [expr {int($x + $dx * $dbu)}]
        set cy [expr {int($y + $dy * $dbu)}]
        set rows [spare_fit $cx $cy]
        if {![llength $rows]} continue
        set x1 [expr {$cx - $island_width / 2}]
        set y1 [lindex $rows 0 0]
        lappend islands [dict create center [list $cx [expr {$y1 + $island_height / 2}]] rows $rows \
            box [list $x1 $y1 [expr {$x1 + $island_width}] [expr {$y1 + $island_height}]]]
        return 1
    }
    puts "spares: no room for an island within 150 um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    return 0
}

# Island centres on 10 um bins of the logic. A bin should lie within the reach of an island, and a
# bin with a control register within the shorter control reach; distances are scaled to the reach.
# For a count of islands, the centres start on the farthest bins and then each moves towards the
# farthest bin it serves; the count rises until every bin is reached.
set bin [expr {10 * $dbu}]
set bins {}
foreach point $logic { dict set bins "[expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]" 1.0 }
set scale [expr {double($spare_reach) / $spare_control_reach}]
foreach point $control { dict set bins "[expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]" $scale }
set points {}
dict for {key weight} $bins {
    lassign $key i j
    lappend points [list [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}] $weight]
}
set target [expr {$spare_reach * $dbu - $bin / sqrt(2)}]

# nearest centre of every point and the point farthest from its own
proc spare_assign {points centers} {
    set nearest {}
    set worst 0
    set worst_point {}
    foreach point $points {
        lassign $point x y weight
        set best 0
        set near Inf
        set i 0
        foreach center $centers {
            set d [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1]) * $weight}]
            if {$d < $near} { set near $d; set best $i }
            incr i
        }
        lappend nearest $best
        if {$near > $worst} { set worst $near; set worst_point [list $x $y] }
    }
    list $nearest $worst $worst_point
}

proc spare_centers {points count} {
    set centers [list [lrange [lindex $points 0] 0 1]]
    while {[llength $centers] < $count} {
        lassign [spare_assign $points $centers] -> -> farthest
        lappend centers $farthest
    }
    set best Inf
    set kept $centers
    for {set round 0} {$round < 40} {incr round} {
        lassign [spare_assign $points $centers] nearest worst
        if {$worst < $best} { set best $worst; set kept $centers }
        set groups {}
        foreach point $points index $nearest { dict lappend groups $index $point }
        for {set i 0} {$i < [llength $centers]} {incr i} {
            if {![dict exists $groups $i]} continue
            lassign [lindex $centers $i] cx cy
            for {set step 1} {$step < 25} {incr step} {
                set far -1
                foreach point [dict get $groups $i] {
                    lassign $point x y weight
                    set d [expr {hypot($x - $cx, $y - $cy) * $weight}]
                    if {$d > $far} { set far $d; set fx $x; set fy $y }
                }
                set cx [expr {$cx + ($fx - $cx) / ($step + 1.0)}]
                set cy [expr {$cy + ($fy - $cy) / ($step + 1.0)}]
            }
            lset centers $i [list $cx $cy]
        }
    }
    list $best $kept
}

set row_area 0
foreach row [$block getRows] { set row_area [expr {$row_area + double([[$row getBBox] dx]) * [[$row getBBox] dy]}] }
set count [expr {max(1, int($row_area / (2.6 * $target * $target)))}]
while 1 {
    lassign [spare_centers $points $count] worst centers
    if {$worst <= $target} break
    incr count
}
foreach center $centers { spare_place_island {*}$center }

# A footprint pushed off its spot can leave a few cells beyond reach: another island goes to the
# farthest of them.
set cells [lmap point $logic { list {*}$point 1.0 }]
for {set added 0} {$added < 10} {incr added} {
    lassign [spare_assign $cells [lmap island $islands { dict get $island center }]] -> worst worst_point
    if {$worst <= $spare_reach * $dbu} break
    if {![spare_place_island {*}$worst_point]} break
}

# Islands nearest a clock's own registers take that clock's local flip-flops.
set local_domains [dict values $spare_local_flops]
set domain_flops {}
foreach inst $flops {
    set port [spare_clock_port [$inst findITerm CLK]]
    if {$port ne ""} { dict lappend domain_flops $port $inst }
}
for {set i 0} {$i < [llength $islands]} {incr i} {
    set island [lindex $islands $i]
    lset islands $i [dict set island local {}]
}
foreach domain $local_domains {
    if {![dict exists $domain_flops $domain]} { error "spares: no register of clock $domain" }
    foreach inst [dict get $domain_flops $domain] {
        set point [spare_center $inst]
        set best 0
        set near Inf
        for {set i 0} {$i < [llength $islands]} {incr i} {
            set d [spare_distance $point [dict get [lindex $islands $i] center]]
            if {$d < $near} { set near $d; set best $i }
        }
        set island [lindex $islands $best]
        if {$domain ni [dict get $island local]} { dict lappend island local $domain }
        lset islands $best $island
    }
}

# numbered from south to north, west to east
set islands [lsort -command {apply {{a b} {
    lassign [dict get $a center] ax ay
    lassign [dict get $b center] bx by
    if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
    expr {$ax < $bx ? -1 : ($ax > $bx)}
}}} $islands]

# Each flip-flop's reset joins the nearest net with room in the tree that resets most of its
# domain's registers, so the flip-flop is cleared with them.
set reset_trees {}
foreach {kind port} [concat $spare_flops $spare_local_flops] {
    if {[dict exists $reset_trees $port]} continue
    if {![dict exists $domain_flops $port]} { error "spares: no register of clock $port" }
    set votes {}
    foreach inst [dict get $domain_flops $port] {
        set net [[$inst findITerm RESET_B] getNet]
        if {$net eq "NULL"} continue
        dict incr votes [spare_tree_root $net]
    }
    set root [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    lassign $root root_net parity
    set candidates {}
    foreach entry [spare_tree_nets $root_net] {
        lassign $entry net net_parity
        if {$net_parity == $parity} { lappend candidates $net }
    }
    dict set reset_trees $port $candidates
    puts "spares: $port flip-flops reset from the tree of [$root_net getName] ([dict get $votes $root] of [llength [dict get $domain_flops $port]] registers, [llength $candidates] nets)"
}
proc spare_reset_net {port point} {
    set best ""
    set near Inf
    foreach net [dict get $::reset_trees $port] {
        set loads 0
        set distance Inf
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            lassign [spare_center [$iterm getInst]] x y
            set distance [expr {min($distance, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
        }
        if {$loads >= $::max_fanout} { set distance [expr {$distance + 1e9}] }
        if {$distance < $near} { set near $distance; set best $net }
    }
    return $best
}

# cells, ties and connections
set scan_enable [$block findNet test_se]
set spare_cells 0
set spare_area 0
for {set number 1} {$number <= [llength $islands]} {incr number} {
    set island [lindex $islands [expr {$number - 1}]]
    set prefix [format spare_%02d $number]
    set members $content
    foreach {kind port} $spare_local_flops {
        if {$port ni [dict get $island local]} {
            set at [lsearch -exact -index 0 $members $kind]
            set members [lreplace $members $at $at]
        }
    }

    # widest first, each into the row with the least width so far
    set rows [dict get $island rows]
    set widths [lrepeat [llength $rows] 0]
    set placed {}
    set indices {}
    foreach item [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
    }}} $members] {
        lassign $item kind master
        set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        set index [expr {[dict exists $indices $kind] ? [dict get $indices $kind] : 0}]
        dict set indices $kind [expr {$index + 1}]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        lappend placed [list $inst $kind $row [lindex $widths $row]]
        lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
        incr spare_cells
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    }
    lassign [dict get $island center] cx cy
    foreach entry $placed {
        lassign $entry inst kind row offset
        lassign [lindex $rows $row] row_y row_x orient
        set x [expr {$cx - [lindex $widths $row] / 2 + $offset}]
        set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
    }

    # flip-flops: ungated clock of the domain, its reset tree, the shift enable
    set pins {}
    foreach entry $placed {
        lassign $entry inst kind
        set master [$inst getMaster]
        if {$master eq $flop_master} {
            set port [dict get [concat $spare_flops $spare_local_flops] $kind]
            [$inst findITerm CLK] connect [[$block findBTerm $port] getNet]
            [$inst findITerm RESET_B] connect [spare_reset_net $port [spare_center $inst]]
            [$inst findITerm SCE] connect $scan_enable
            # The output holds the data input, so the flip-flop keeps its reset value and the data
            # input has a timed path: a tie there would be an unconstrained endpoint.
            set hold [odb::dbNet_create $block [$inst getName]_q]
            [$inst findITerm Q] connect $hold
            [$inst findITerm D] connect $hold
        } elseif {![spare_is_diode $master] && ![string match sg13g2_tie* [$master getName]]} {
            foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend pins $iterm } }
        }
    }

    # Gate inputs take the ties in groups of at most max_fanout, low and high in turn, so an
    # ECO finds either constant in the island.
    set ties {}
    foreach entry $placed {
        set inst [lindex $entry 0]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { lappend ties $inst }
    }
    set lows {}
    set highs {}
    foreach tie $ties {
        if {[[$tie getMaster] getName] eq "sg13g2_tielo"} { lappend lows $tie } else { lappend highs $tie }
    }
    set order {}
    foreach low $lows high $highs { if {$low ne ""} { lappend order $low }; if {$high ne ""} { lappend order $high } }
    set group 0
    foreach tie $order {
        set net [odb::dbNet_create $block [$tie getName]_net]
        foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
        foreach iterm [lrange $pins [expr {$group * $max_fanout}] [expr {($group + 1) * $max_fanout - 1}]] { $iterm connect $net }
        incr group
    }

    # Repair and buffer removal leave the spare gates and their ties alone. Flip-flops stay free,
    # because the clock tree builder stops at a cell that is not to be touched.
    foreach entry $placed {
        set inst [lindex $entry 0]
        if {[$inst getMaster] eq $flop_master} continue
        set_dont_touch [get_cells [$inst getName]]
    }
    foreach tie $ties { set_dont_touch [get_nets [$tie getName]_net] }

    set served 0
    foreach point $control { if {[spare_distance $point [list $cx $cy]] <= $spare_control_reach * $dbu} { incr served } }
    puts [format "spares: island %02d at (%.1f, %.1f) um, %d cells, %d control registers within %.0f um%s" $number \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $placed] $served $spare_control_reach \
        [expr {[llength [dict get $island local]] ? ", flip-flops of [join [dict get $island local] {, }]" : ""}]]
}

# reach over the placed logic and the control registers, to the island centres
set centers [lmap island $islands { dict get $island center }]
lassign [spare_assign [lmap point $logic { list {*}$point 1.0 }] $centers] -> logic_reach
lassign [spare_assign [lmap point $control { list {*}$point 1.0 }] $centers] -> control_reach
puts [format "spares: %d islands, %d cells, %.0f um2; every placed cell and port within %.0f um of an island centre, every control register within %.0f um" \
    [llength $islands] $spare_cells [expr {$spare_area / $dbu / $dbu}] [expr {$logic_reach / $dbu}] [expr {$control_reach / $dbu}]]
