# An ECO layout's clock wires and clock arrivals against its start's (step2 against step1 unless
# CLOCK_WIRES_NAMES names the two)

lassign [expr {[info exists ::env(CLOCK_WIRES_NAMES)] ? $::env(CLOCK_WIRES_NAMES) : {step1 step2}}] start_name eco_name

proc stop {text} { puts "FAIL clock wires: $text"; exit 1 }

proc read_lines {path} {
    if {[catch {open $path} channel]} { stop "cannot read $path" }
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

proc microns {dbu} { format %.1f [expr {$dbu / 1000.0}] }

# A wire file from scripts/clock_wires.tcl, into arrays named after the side
proc read_wires {path side} {
    upvar #0 ${side}_insts insts ${side}_nets nets ${side}_loads loads ${side}_shapes shapes
    array set insts {}
    array set nets {}
    array set loads {}
    array set shapes {}
    set count 0
    foreach line [read_lines $path] {
        if {$line eq ""} continue
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            inst { set insts([lindex $fields 1]) [lrange $fields 2 end] }
            net {
                lassign $fields - name type length driver parent port domain role
                set nets($name) [dict create type $type length $length driver $driver parent $parent \
                    port $port domain $domain role $role]
                set loads($name) {}
                set shapes($name) {}
                incr count
            }
            load { lappend loads([lindex $fields 1]) [lrange $fields 2 3] }
            wire - via { lappend shapes([lindex $fields 1]) [join [lreplace $fields 1 1] " "] }
            default { stop "$path: unknown line '$line'" }
        }
    }
    if {!$count} { stop "$path holds no clock net" }
}

# shapes of the first list that the second lacks, counted with repeats
proc missing_shapes {first second} {
    set count [dict create]
    foreach shape $second { dict incr count $shape }
    set missing {}
    foreach shape $first {
        if {[dict exists $count $shape] && [dict get $count $shape] > 0} {
            dict incr count $shape -1
        } else {
            lappend missing $shape
        }
    }
    return $missing
}

# Segments of lost that collinear segments of gained on the same layer and track cover. A branch may
# join a segment in its middle, and the router then writes it as two pieces with the same metal.
proc uncovered {lost gained} {
    set left {}
    foreach shape $lost {
        if {[lindex $shape 0] ne "wire"} { lappend left $shape; continue }
        lassign $shape kind layer x1 y1 x2 y2
        set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
        set pieces {}
        foreach other $gained {
            lassign $other other_kind other_layer a1 b1 a2 b2
            if {$other_kind ne "wire" || $other_layer ne $layer} continue
            if {$horizontal && $b1 == $y1 && $b2 == $y2} { lappend pieces [list $a1 $a2] }
            if {!$horizontal && $a1 == $x1 && $a2 == $x2} { lappend pieces [list $b1 $b2] }
        }
        set from [expr {$horizontal ? $x1 : $y1}]
        set to [expr {$horizontal ? $x2 : $y2}]
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign $piece start end
            if {$start <= $from && $end > $from} { set from $end }
        }
        if {$from < $to} { lappend left $shape }
    }
    return $left
}

# centre-line length of wire rectangles, whose ends extend by half the width
proc wire_length {shapes} {
    set length 0
    foreach shape $shapes {
        lassign $shape kind - x0 y0 x1 y1
        if {$kind ne "wire"} continue
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        incr length [expr {max($dx, $dy) - min($dx, $dy)}]
    }
    return $length
}

proc check_wires {step1_path step2_path classes_path} {
    read_wires $step1_path step1
    read_wires $step2_path step2
    upvar #0 step1_insts insts1 step1_nets nets1 step1_loads loads1 step1_shapes shapes1
    upvar #0 step2_insts insts2 step2_nets nets2 step2_loads loads2 step2_shapes shapes2

    # The nets of type CLOCK must hold every net of both trees.
    set clock_nets [lsort [lmap name [array names nets1] {
        expr {[dict get $nets1($name) type] eq "CLOCK" ? $name : [continue]}
    }]]
    set tree_count [dict create]
    set untyped {}
    set outside 0
    foreach name [array names nets1] {
        set record $nets1($name)
        if {[dict get $record port] eq "none"} { incr outside; continue }
        dict incr tree_count "[dict get $record port] [dict get $record domain] [dict get $record role]"
        if {[dict get $record type] ne "CLOCK"} { lappend untyped $name }
    }
    foreach port {clk apb_pclk} {
        set parts {}
        foreach key [lsort [dict keys $tree_count "$port *"]] {
            lappend parts "[dict get $tree_count $key] [lrange $key 1 end]"
        }
        if {![llength $parts]} { stop "$::start_name has no tree from $port" }
        puts "clock wires: $port tree in $::start_name: [join $parts {, }]"
    }
    puts "clock wires: [llength $clock_nets] nets of type CLOCK in $::start_name, $outside of them outside the two trees"
    if {[llength $untyped]} {
        stop "[llength $untyped] nets of the clock trees are not of type CLOCK in $::start_name, so they would go unchecked: [lrange $untyped 0 4]"
    }

    set failed {}
    set unchanged 0
    set branches 0
    set classes {}
    foreach name $clock_nets {
        set record $nets1($name)
        set class unchanged
        set notes {}
        if {![info exists nets2($name)]} {
            puts "clock wires: $name missing in $::eco_name"
            lappend failed $name
            lappend classes "net $name changed [dict get $record parent]"
            continue
        }
        if {[dict get $nets2($name) type] ne "CLOCK"} { lappend notes "type [dict get $nets2($name) type] in step2" }
        if {[dict get $nets2($name) driver] ne [dict get $record driver]} {
            lappend notes "driver [dict get $record driver] -> [dict get $nets2($name) driver]"
        }

        # Loads: an instance that step1 lacks is a new flip-flop, unless it takes the cell and place of
        # a load that step2 lacks, which is a register renamed by synthesis.
        set added [lmap load $loads2($name) { expr {$load in $loads1($name) ? [continue] : $load} }]
        set removed [lmap load $loads1($name) { expr {$load in $loads2($name) ? [continue] : $load} }]
        set new_loads {}
        foreach load $added {
            lassign $load inst pin
            if {[info exists insts1($inst)]} { lappend notes "load $inst/$pin moved from another net"; continue }
            set renamed ""
            foreach old $removed {
                lassign $old old_inst old_pin
                if {$old_pin eq $pin && ![info exists insts2($old_inst)] && $insts1($old_inst) eq $insts2($inst)} {
                    set renamed $old
                    break
                }
            }
            if {$renamed ne ""} {
                set removed [lsearch -all -inline -not -exact $removed $renamed]
                puts "clock wires: $name load [lindex $renamed 0] renamed [lindex $load 0] in $::eco_name, same cell and place"
                continue
            }
            lappend new_loads $load
        }
        foreach load $removed { lappend notes "load [join $load /] gone" }

        set lost [missing_shapes $shapes1($name) $shapes2($name)]
        set gained [missing_shapes $shapes2($name) $shapes1($name)]
        if {[llength $new_loads]} {
            set split [expr {[llength $lost] - [llength [set lost [uncovered $lost $gained]]]}]
            if {$split} { puts "clock wires: $name has $split segments split where its branch joins, with the same metal" }
        }
        set before [microns [dict get $record length]]
        set after [microns [dict get $nets2($name) length]]
        if {[llength $gained] && ![llength $lost] && ![llength $new_loads]} { lappend notes "shapes added without a new load" }
        if {[llength $lost] || [llength $notes]} {
            foreach load $new_loads { lappend notes "took [join $load /]" }
            set class changed
            lappend failed $name
            puts [format "clock wires: %s changed, %d shapes removed, %d added, %s um -> %s um%s" $name \
                [llength $lost] [llength $gained] $before $after [expr {[llength $notes] ? ", [join $notes {, }]" : ""}]]
        } elseif {[llength $new_loads]} {
            set class branch
            incr branches
            puts [format "clock wires: %s took %s, %d shapes added (branch of %s um), none removed, %s um -> %s um" \
                $name [join [lmap load $new_loads { join $load / }] {, }] [llength $gained] \
                [microns [wire_length $gained]] $before $after]
            foreach load $new_loads {
                lassign $load inst pin
                lappend classes "new $name $inst $pin [lindex $insts2($inst) 0]"
            }
        } else {
            incr unchanged
        }
        lappend classes "net $name $class [dict get $record parent]"
    }

    # A net of type CLOCK that step1 lacks is a change of the tree.
    foreach name [lsort [array names nets2]] {
        if {[dict get $nets2($name) type] eq "CLOCK" && ![info exists nets1($name)]} {
            puts "clock wires: $name is a clock net new in $::eco_name"
            lappend failed $name
        }
    }

    set channel [open $classes_path w]
    puts $channel [join $classes \n]
    close $channel

    set compared [llength $clock_nets]
    if {[llength $failed]} {
        set named [join [lrange $failed 0 2] {, }]
        if {[llength $failed] > 3} { append named " and [expr {[llength $failed] - 3}] more" }
        puts "FAIL clock wires: [llength $failed] of $compared clock nets differ from $::start_name: $named ($unchanged unchanged, $branches with added branches)"
        return 1
    }
    puts "clock wires: $compared nets compared, $unchanged unchanged, $branches with added branches"
    return 0
}

# Classes of the wire check: each net's class and parent, and the new loads of each branch
proc read_classes {path} {
    upvar #0 classes classes parents parents
    array set classes {}
    array set parents {}
    foreach line [read_lines $path] {
        set fields [split $line " "]
        if {[lindex $fields 0] eq "net"} {
            lassign $fields - name class parent
            set classes($name) $class
            set parents($name) $parent
        }
    }
    if {![array size classes]} { stop "$path holds no clock net" }
}

# worst class on the way from the root to a net: changed, then branch, then unchanged
proc path_class {net} {
    upvar #0 classes classes parents parents
    set class unchanged
    while {$net ne "-"} {
        if {![info exists classes($net)]} { return outside }
        if {$classes($net) eq "changed"} { return changed }
        if {$classes($net) eq "branch"} { set class branch }
        set net $parents($net)
    }
    return $class
}

proc read_arrivals {path} {
    set arrivals {}
    set explained {}
    foreach line [read_lines $path] {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            sink { dict set arrivals [lindex $fields 1] [lrange $fields 2 3] }
            explained { dict set explained [lindex $fields 1] [lindex $fields 2] }
        }
    }
    if {![dict size $arrivals]} { stop "$path holds no clock arrival" }
    list $arrivals $explained
}

# Shift of the clock arrival at every clock pin that both layouts hold, less what the added load
# of a new branch explains. The rest must stay within limit percent of step1's arrival at that pin.
proc check_arrivals {classes_path corner step1_path step2_path limit} {
    read_classes $classes_path
    lassign [read_arrivals $step1_path] step1 explained
    lassign [read_arrivals $step2_path] step2
    set label "clock arrivals $corner:"

    # worst pin of each class: shift, unexplained part, its share of the arrival, pin
    set worst [dict create unchanged {0 0 0 -} branch {0 0 0 -} changed {0 0 0 -}]
    set counts [dict create unchanged 0 branch 0 changed 0 outside 0]
    set leaves {}
    set only1 0
    dict for {pin record} $step1 {
        lassign $record net before
        if {![dict exists $step2 $pin]} { incr only1; continue }
        set shift [expr {[lindex [dict get $step2 $pin] 1] - $before}]
        set class [path_class $net]
        dict incr counts $class
        set load 0.0
        if {$class eq "branch"} {
            if {![dict exists $explained $pin]} { stop "$corner: no explained arrival at $pin below $net" }
            set load [dict get $explained $pin]
            dict lappend leaves $net [list $shift $load]
        }
        if {$class eq "outside"} { puts "$label $pin hangs on $net, outside the clock trees"; continue }
        set rest [expr {$shift - $load}]
        set share [expr {$before > 0 ? 100.0 * abs($rest) / $before : 100.0}]
        if {$share > [lindex [dict get $worst $class] 2]} { dict set worst $class [list $shift $rest $share $pin] }
    }
    set only2 [llength [lmap pin [dict keys $step2] { expr {[dict exists $step1 $pin] ? [continue] : $pin} }]]
    puts "$label [expr {[dict size $step1] - $only1}] clock pins in both layouts, $only1 in $::start_name alone, $only2 in $::eco_name alone"

    set failures {}
    foreach class {unchanged branch changed} {
        if {![dict get $counts $class]} continue
        lassign [dict get $worst $class] shift rest share pin
        set text [format "%d pins below %s nets" [dict get $counts $class] \
            [dict get {unchanged unchanged branch {leaves with new loads and otherwise unchanged} changed changed} $class]]
        if {$pin eq "-"} {
            append text ", no shift"
        } else {
            append text [format ", largest share %.2f%% of the arrival at %s (shift %+.1f ps" $share $pin [expr {$shift * 1000}]]
            if {$class eq "branch"} { append text [format ", %+.1f ps beyond its load" [expr {$rest * 1000}]] }
            append text ")"
        }
        append text [format ", limit %.1f%%" $limit]
        puts "$label $text"
        if {$class eq "changed"} {
            lappend failures "[dict get $counts changed] pins below changed clock nets"
        } elseif {$share > $limit} {
            lappend failures $text
        }
    }
    dict for {net entries} $leaves {
        set shifts [lmap entry $entries { lindex $entry 0 }]
        set loads [lmap entry $entries { lindex $entry 1 }]
        puts [format "%s %s took new loads: its %d existing pins shift by %+.1f to %+.1f ps, the added load explains %+.1f to %+.1f ps" \
            $label $net [llength $entries] [expr {[tcl::mathfunc::min {*}$shifts] * 1000}] [expr {[tcl::mathfunc::max {*}$shifts] * 1000}] \
            [expr {[tcl::mathfunc::min {*}$loads] * 1000}] [expr {[tcl::mathfunc::max {*}$loads] * 1000}]]
    }
    if {[dict get $counts outside]} { lappend failures "[dict get $counts outside] pins outside the clock trees" }
    foreach failure $failures { puts "FAIL clock arrivals: $corner $failure" }
    expr {[llength $failures] > 0}
}

# step1's SPEF with the parasitics of the unchanged clock nets taken from step2's, coupling grounded
# at the net's own node as STA grounds it. Timed against step1's own SPEF, it gives the arrival shift
# that rerouted neighbours cause on clock wires that did not move.
proc coupling_spef {classes_path step1_spef step2_spef out_path} {
    upvar #0 classes classes
    read_classes $classes_path
    set wanted [dict create]
    foreach name [array names classes] {
        if {$classes($name) eq "unchanged"} { dict set wanted $name 1 }
    }

    # step2's blocks of those nets, with names in place of indices
    if {[catch {open $step2_spef} channel]} { stop "cannot read $step2_spef" }
    set names [dict create]
    set blocks [dict create]
    set block {}
    set current ""
    while {[gets $channel line] >= 0} {
        if {$current eq ""} {
            if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
                dict set names $index $name
            } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> index total]} {
                set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
                if {[dict exists $wanted $name]} {
                    set current $name
                    set block [list "*D_NET $name $total"]
                    set own [dict create]
                    set section ""
                }
            }
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        set fields [lmap field $fields {
            if {[regexp {^(\*\d+)(:.*)?$} $field -> index pin] && [dict exists $names $index]} {
                string cat [dict get $names $index] $pin
            } else { set field }
        }]
        switch -glob -- [lindex $fields 0] {
            {\*CONN} - {\*CAP} - {\*RES} { set section [lindex $fields 0]; lappend block $line }
            {\*END} { lappend block $line; dict set blocks $current $block; set current "" }
            default {
                if {$section eq "*CONN" && [llength $fields] >= 2} { dict set own [lindex $fields 1] 1 }
                if {$section eq "*CAP" && [llength $fields] == 4} {
                    lassign $fields number first second value
                    set node [expr {[dict exists $own $first] || [string match "$current:*" $first] ? $first : $second}]
                    set fields [list $number $node $value]
                }
                lappend block [join $fields " "]
            }
        }
    }
    close $channel
    if {[dict size $blocks] != [dict size $wanted]} {
        stop "$step2_spef holds [dict size $blocks] of the [dict size $wanted] unchanged clock nets"
    }

    # step1's file with those blocks replaced
    if {[catch {open $step1_spef} channel]} { stop "cannot read $step1_spef" }
    set out [open $out_path w]
    set names [dict create]
    set skip 0
    set replaced 0
    while {[gets $channel line] >= 0} {
        if {$skip} {
            if {[string match {\*END*} $line]} { set skip 0 }
            continue
        }
        if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> index]} {
            set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
            if {[dict exists $blocks $name]} {
                puts $out [join [dict get $blocks $name] \n]
                set skip 1
                incr replaced
                continue
            }
        }
        puts $out $line
    }
    close $channel
    close $out
    puts "clock wires: $replaced unchanged clock nets take $::eco_name's parasitics in $out_path"
    expr {$replaced != [dict size $blocks]}
}

switch -- [lindex $argv 0] {
    wires { exit [check_wires {*}[lrange $argv 1 end]] }
    arrivals { exit [check_arrivals {*}[lrange $argv 1 end]] }
    coupling { exit [coupling_spef {*}[lrange $argv 1 end]] }
    default { stop "usage: check_clock_wires.tcl wires STEP1_WIRES STEP2_WIRES CLASSES, or arrivals CLASSES CORNER STEP1_ARRIVALS STEP2_ARRIVALS LIMIT" }
}
