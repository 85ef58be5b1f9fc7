# The counters' clear in a routed frn6 database: the clear net, its buffer tree with the registers that
# each leaf gate feeds, and the spare islands nearest the counters' branches. ECO C's patch is written
# from this report.
# make frn6_eco-clear-tree, on build/frn6/flow/final.odb

read_db $::env(CLEAR_TREE_DB)
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc q_net {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "clear tree: no register $name" }
    return [[$inst findITerm Q] getNet]
}

proc is_register {master} { regexp {dfrb|sdf|slgcp} $master }

proc microns {dbu} { format %.1f [expr {$dbu / 1000.0}] }

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return "([microns $x], [microns $y])"
}

# registers and clock gates that a net reaches through at most depth gates
proc registers_reached {net depth} {
    set reached {}
    if {$depth == 0} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register [[$inst getMaster] getName]]} { lappend reached [$inst getName]; continue }
        set next [output_net $inst]
        if {$next ne ""} { lappend reached {*}[registers_reached $next [expr {$depth - 1}]] }
    }
    return [lsort -unique $reached]
}

proc register_class {name} {
    if {[regexp {g_counter\\?\[(\d)\\?\]} $name -> counter]} { return "counter$counter" }
    if {[regexp {^u_regs\.(up_error|child_error|exponent_saturated|inf_nan)} $name -> bit]} { return "sticky" }
    return "other"
}

# The clear is the gate on CLEAR's loads whose other input is the command term: the control word's
# bit 7 (a command) with its valid flag, directly or through one gate.
set valid [q_net {u_regs.u_control_cdc.destination_valid$_DFF_PP0_}]
set command [q_net {u_regs.u_control_cdc.destination_data[7]$_DFF_PP0_}]
set clear_bit [q_net {u_regs.u_control_cdc.destination_data[1]$_DFF_PP0_}]

proc input_nets {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
    }
    return $nets
}

set root ""
set command_term ""
foreach iterm [$clear_bit getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register [[$inst getMaster] getName]]} continue
    foreach net [input_nets $inst] {
        if {$net eq $clear_bit} continue
        if {$net eq $command} { set root $inst; continue }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {$command in [input_nets [$driver getInst]]} { set root $inst; set command_term $net }
    }
}
if {$root eq ""} { error "clear tree: no gate of the command term and CLEAR" }
if {$command_term ne ""} {
    set driver [[$command_term getFirstOutput] getInst]
    puts "clear tree: command term [$command_term getName] from [$driver getName] ([[$driver getMaster] getName]) at [place_of $driver]"
}
set root_net [output_net $root]
puts "clear tree: root [$root getName] ([[$root getMaster] getName]) at [place_of $root] drives [$root_net getName]"
foreach {label net} [list valid $valid command $command CLEAR $clear_bit CLEAR_COUNTS \
        [q_net {u_regs.u_control_cdc.destination_data[2]$_DFF_PP0_}]] {
    set driver [[$net getFirstOutput] getInst]
    puts "clear tree: $label is [$net getName] from [$driver getName] at [place_of $driver]"
}

# the tree: buffers and inverters are followed, every other gate is a leaf
set counter_branches {}
proc walk {net indent} {
    set classes {}
    set lines {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set next [output_net $inst]
        if {[regexp {sg13g2_(buf|inv)_} $master]} {
            lassign [walk $next "$indent  "] below below_lines
            lappend lines "$indent[$inst getName]/[[$iterm getMTerm] getName] $master at [place_of $inst] -> [$next getName]: [lsort -unique $below]"
            lappend lines {*}$below_lines
            lappend classes {*}$below
        } else {
            set reached [lsort -unique [lmap name [registers_reached $next 5] { register_class $name }]]
            lappend lines "$indent[$inst getName]/[[$iterm getMTerm] getName] $master at [place_of $inst]: $reached"
            lappend classes {*}$reached
        }
    }
    return [list [lsort -unique $classes] $lines]
}
lassign [walk $root_net "  "] classes lines
puts "clear tree: [$root_net getName] reaches [join $classes {, }]"
puts [join $lines \n]

# spare islands by distance from the root
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
    lassign [$inst getLocation] x y
    dict lappend islands $island [list $x $y [$inst getName] [[$inst getMaster] getName]]
}
lassign [$root getLocation] root_x root_y
set ranked {}
dict for {island cells} $islands {
    set x [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 0 }]] / [llength $cells]}]
    set y [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / [llength $cells]}]
    lappend ranked [list [expr {abs($x - $root_x) + abs($y - $root_y)}] $island $x $y $cells]
}
foreach entry [lrange [lsort -integer -index 0 $ranked] 0 2] {
    lassign $entry distance island x y cells
    puts "clear tree: island $island at ([microns $x], [microns $y]), [microns $distance] um from the root: [lsort [lmap cell $cells { lindex $cell 2 }]]"
}
