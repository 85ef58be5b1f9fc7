# Clock nets of one routed database as text, for scripts/check_clock_wires.tcl

read_db $::env(CLOCK_WIRES_DB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_WIRES_OUT) w]

proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }
proc is_gate {inst} { string match sg13g2_*lgcp* [[$inst getMaster] getName] }

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# every instance with its place, to tell new and renamed loads
foreach inst [$block getInsts] {
    puts $out "inst [$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
}

# The trees from both clock ports, through repeaters and the clock pins of clock gates. A net's
# parent is the net at the input of its driver.
set parent {}
set kind {}
foreach port {clk apb_pclk} {
    set root [[$block findBTerm $port] getNet]
    set queue [list $root]
    dict set parent [$root getName] -
    dict set kind [$root getName] "$port ungated root"
    for {set i 0} {$i < [llength $queue]} {incr i} {
        set net [lindex $queue $i]
        set repeaters 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set gate [expr {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"}]
            if {![is_repeater $inst] && !$gate} { incr sinks; continue }
            incr repeaters
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set child [$output getNet]
                lappend queue $child
                dict set parent [$child getName] [$net getName]
                set domain [expr {$gate ? "gated" : [lindex [dict get $kind [$net getName]] 1]}]
                dict set kind [$child getName] "$port $domain"
            }
        }
        if {[$net getName] ne [$root getName]} {
            set role [expr {$sinks ? ($repeaters ? "mixed" : "leaf") : "branch"}]
            dict set kind [$net getName] "[dict get $kind [$net getName]] $role"
        }
    }
}

# Wires of every clock net: each segment as its rectangle on its layer (end points with their
# extension, and width), each via by name and origin, special wires alike
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK" && ![dict exists $kind $name]} continue
    set driver [driver $net]
    set source [expr {$driver eq "" ? "-" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set tree [expr {[dict exists $kind $name] ? "[dict get $parent $name] [dict get $kind $name]" : "- none"}]
    puts $out "net $name [$net getSigType] $length $source $tree"
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { puts $out "load $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]" }
    }
    set shapes {}
    if {$wire ne "NULL"} {
        set walker [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                lappend shapes "via $name [[$shape getTechVia] getName] [join [$shape getViaXY]]"
            } else {
                lappend shapes "wire $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                lappend shapes "via $name $via [join [$box getViaXY]]"
            } else {
                lappend shapes "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach line [lsort $shapes] { puts $out $line }
}
close $out
puts "clock_wires: [dict size $kind] tree nets written from $::env(CLOCK_WIRES_DB)"
