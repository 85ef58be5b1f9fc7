# Fanout of the clock trees and the shift enable tree
# With clock_nets_mend set, a gated clock left bare gets a buffer and the registers of a full leaf move
# behind a leaf of their own; without it, either one fails the check.

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Nets of a tree from its root, through repeaters and, in a clock tree, clock gates
proc tree_nets {root {through_gates 1}} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [net_loads [lindex $nets $i]] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set gate [expr {$through_gates && [string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
            if {![is_repeater $inst] && !$gate} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $nets
}

set leaf_patterns [join $eco_leaf_registers |]
set clock_failures {}
set bare_gates 0
set split_leaves 0
foreach port {clk apb_pclk} {
    set largest 0
    set eco_largest 0
    set nets [tree_nets [[$block findBTerm $port] getNet]]
    foreach net $nets {
        set loads [net_loads $net]
        set count [llength $loads]
        if {$count > $max_fanout} { lappend clock_failures "[$net getName] drives $count pins" }

        set repeaters 0
        set sinks {}
        set eco_sinks 0
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[is_repeater $inst] || [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
                incr repeaters
            } else {
                lappend sinks $iterm
                if {[regexp $leaf_patterns [$inst getName]]} { incr eco_sinks }
            }
        }

        # The tree may hang a register next to buffers on a full net. Where that register is one an
        # ECO may touch, the net's registers move behind a leaf buffer of their own, so that the
        # leaf keeps room for new flip-flops.
        if {$eco_sinks && $count > $clock_leaf_size && $repeaters && [llength $sinks] <= $clock_leaf_size} {
            if {!$clock_nets_mend} { lappend clock_failures "[$net getName] mixes ECO registers with buffers"; continue }
            set pins [lmap iterm $sinks { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
            set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $clock_leaf_buffer \
                -buffer_name [$net getName]_eco -net_name [$net getName]_eco]
            # kept through repair, which would take out a buffer that it did not place itself
            set_dont_touch $buffer
            incr split_leaves
            set count [expr {$count - [llength $sinks] + 1}]
            set eco_largest [expr {max($eco_largest, [llength $sinks])}]
        } elseif {$eco_sinks} {
            set eco_largest [expr {max($eco_largest, $count)}]
        }
        set largest [expr {max($largest, $count)}]

        # A clock gate with a few registers can be left without a tree; it gets one buffer.
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver ne "" && [string match sg13g2_*lgcp* [[$driver getMaster] getName]] && !$repeaters && $count} {
            if {!$clock_nets_mend} { lappend clock_failures "[$net getName] has no tree"; continue }
            set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $clock_leaf_buffer \
                -buffer_name [$driver getName]_leaf -net_name [$net getName]_leaf]
            incr bare_gates
        }
    }
    if {$eco_largest > $clock_leaf_size} { lappend clock_failures "$port: a leaf of ECO registers has $eco_largest sinks" }
    puts "clock: $port, [llength $nets] nets, largest fanout $largest, ECO leaves at most $eco_largest sinks"
}
puts "clock: $bare_gates gated clocks without a tree got a buffer, $split_leaves full nets gave their registers a leaf of their own"

# shift enable
set shift_nets [tree_nets [$block findNet test_se] 0]
set shift_largest 0
foreach net $shift_nets {
    set count [llength [net_loads $net]]
    set shift_largest [expr {max($shift_largest, $count)}]
    if {$count > $max_fanout} { lappend clock_failures "shift enable net [$net getName] drives $count pins" }
}
puts "clock: shift enable, [llength $shift_nets] nets, largest fanout $shift_largest"

foreach failure $clock_failures { puts "clock: FAIL $failure" }
if {[llength $clock_failures]} { error "clock: [llength $clock_failures] failures" }
