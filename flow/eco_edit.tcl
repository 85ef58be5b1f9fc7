# Edits of a functional ECO on the routed database: cones, clock leaves, scan chains, sweep and figures

set eco_added {}
set eco_touched {}
set eco_seed_nets {}
array set eco_map {}

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "eco: no cell $name in the libraries"
}

# registers, clock gates and macros, at which the proof and the cones stop
proc is_cut_cell {name} {
    set master [find_master $name]
    expr {[$master isSequential] || [$master isBlock]}
}

proc master_outputs {name} {
    set pins {}
    foreach mterm [[find_master $name] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { lappend pins [$mterm getName] }
    }
    return $pins
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc db_name {name} {
    regsub -all {[^A-Za-z0-9_.]} $name _
}

# Register names as the database keeps them, with escaped brackets
proc db_register_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc touch {net} {
    if {$net ne "NULL" && $net ne ""} { dict set ::eco_touched [$net getName] 1 }
}

# Timing of every mode and corner, with the stage's reports
proc stage_timing {stage} {
    stage_reports $stage
    report_clock_latency -digits 3 > $::build/${stage}_latency.rpt
    scene_slacks
}

proc scene_slacks {} {
    set timing {}
    foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
        set corner [lindex [split $scene _] end]
        dict set timing ${mode}_${corner}_setup [sta::worst_slack -max -scene $scene]
        dict set timing ${mode}_${corner}_hold [sta::worst_slack -min -scene $scene]
    }
    return $timing
}

# Clock arrival at every clock pin of a register or clock gate, slow corner, by instance
proc clock_arrivals {} {
    set arrivals {}
    foreach inst [$::block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {$pin ne ""} { dict set arrivals [$inst getName] [get_property $pin arrival_max_rise] }
    }
    return $arrivals
}

# Cells and wires of the start, to count what the ECO moved, resized and rerouted
proc cell_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc wire_snapshot {} {
    set wires {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        dict set wires [$net getName] [list [$wire getLength] [$net getSigType]]
    }
    return $wires
}

proc compare_cells {start path} {
    set moved 0
    set resized 0
    set removed 0
    set fh [open $path w]
    dict for {name record} $start {
        if {[info exists ::eco_renamed] && [dict exists $::eco_renamed $name]} {
            set inst [$::block findInst [dict get $::eco_renamed $name]]
            puts $fh "renamed $name [$inst getName]"
        } else {
            set inst [$::block findInst $name]
        }
        if {$inst eq "NULL"} { incr removed; puts $fh "removed $name"; continue }
        lassign $record master x y orient
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
            puts $fh "resized $name $master [[$inst getMaster] getName]"
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            incr moved
            puts $fh "moved $name $master from $x $y $orient to [$inst getLocation] [$inst getOrient]"
        }
    }
    close $fh
    list $moved $resized $removed
}

# Nets whose wire differs from the start, new nets with a wire included
proc compare_wires {start {kind ""}} {
    set names {}
    foreach net [$::block getNets] {
        if {$kind ne "" && [$net getSigType] ne $kind} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        set name [$net getName]
        if {![dict exists $start $name]} {
            if {$wire ne "NULL"} { lappend names $name }
            continue
        }
        if {$wire eq "NULL" || [$wire getLength] != [lindex [dict get $start $name] 0]} { lappend names $name }
    }
    return $names
}

# Register name without the cell kind that synthesis appends to it ($_DFFE_PP0P_, $_DFF_PP0_), which
# changes with an enable or reset that the RTL gains or loses
proc register_key {name} {
    regsub {\$_[A-Z]+_[A-Z0-9]+_$} $name {} key
    return $key
}

# Registers, clock gates, macro inputs and output ports whose logic differs between the two netlists,
# by fraig of both cut at every register. Registers pair by name without their kind.
proc changed_points {base_var new_var folder} {
    upvar 1 $base_var base $new_var new
    set base_cells {}
    foreach inst $base(insts) {
        if {![is_cut_cell $base(master,$inst)]} continue
        set key [register_key $inst]
        if {[dict exists $base_cells $key]} { error "eco: $inst and [dict get $base_cells $key] differ by their kind alone" }
        dict set base_cells $key $inst
    }

    set sinks {}
    set new_registers {}
    set renamed_registers {}
    set new_cells {}
    foreach inst $new(insts) {
        set master $new(master,$inst)
        if {![is_cut_cell $master]} continue
        set key [register_key $inst]
        if {[dict exists $new_cells $key]} { error "eco: $inst and [dict get $new_cells $key] differ by their kind alone" }
        dict set new_cells $key $inst
        set outputs [master_outputs $master]
        set known [dict exists $base_cells $key]
        if {!$known} {
            if {![[find_master $master] isSequential] || [string match *lgcp* $master]} {
                error "eco: new cell $inst ($master) is a macro or clock gate, which the ECO cannot add"
            }
            lappend new_registers $inst
        } elseif {[dict get $base_cells $key] ne $inst} {
            lappend renamed_registers [list [dict get $base_cells $key] $inst]
        }
        foreach {pin net} $new(pins,$inst) {
            if {$known && $pin ni $outputs} { dict set sinks $key:$pin 1 }
        }
    }
    set removed_registers {}
    dict for {key inst} $base_cells {
        if {![dict exists $new_cells $key]} { lappend removed_registers $inst }
    }
    foreach port $new(ports) { set new_ports([lindex $port 1]) [lindex $port 0] }
    foreach port $base(ports) {
        lassign $port direction bit
        if {![info exists new_ports($bit)] || $new_ports($bit) ne $direction} { error "eco: port $bit differs between the netlists" }
    }
    if {[llength $base(ports)] != [llength $new(ports)]} { error "eco: the new netlist has other ports" }

    # Both netlists side by side: a register, gate or macro input, or an output port, whose two nets
    # fraig does not merge has changed. A pair that fraig leaves unproved counts as changed too.
    set points {}
    set nets {base {} new {}}
    foreach sink [dict keys $sinks] {
        set pin [lindex [split $sink :] end]
        set key [join [lrange [split $sink :] 0 end-1] :]
        set new_inst [dict get $new_cells $key]
        set base_inst [dict get $base_cells $key]
        set new_net [expr {[dict exists $new(pins,$new_inst) $pin] ? [dict get $new(pins,$new_inst) $pin] : ""}]
        set base_net [expr {[dict exists $base(pins,$base_inst) $pin] ? [dict get $base(pins,$base_inst) $pin] : ""}]
        lappend points [list $new_inst:$pin $base_net $new_net]
        dict lappend nets base $base_net
        dict lappend nets new $new_net
    }
    foreach port $new(ports) {
        lassign $port direction bit
        if {$direction ne "output"} continue
        lappend points [list $bit $bit $bit]
        dict lappend nets base $bit
        dict lappend nets new $bit
    }
    set literals [fraig_netlist {base new} $nets $folder prove]

    set changed_sinks {}
    set changed_outputs {}
    foreach point $points {
        lassign $point name base_net new_net
        set before [expr {[dict exists $literals [list base $base_net]] ? [dict get $literals [list base $base_net]] : "none"}]
        set after [expr {[dict exists $literals [list new $new_net]] ? [dict get $literals [list new $new_net]] : "none"}]
        if {$before eq $after && $before ne "none"} continue
        if {$before eq "none" && $after eq "none" && $base_net eq $new_net} continue
        if {[string first : $name] >= 0} { lappend changed_sinks $name } else { lappend changed_outputs $name }
    }
    set changed_sinks [lsort -unique $changed_sinks]
    set changed_outputs [lsort -unique $changed_outputs]
    puts "$::eco: [llength $points] register, gate and macro inputs and output ports compared, [expr {[llength $changed_sinks] + [llength $changed_outputs]}] changed"

    # Nets at proved register and macro inputs: their nets in the layout carry the same function.
    global eco_equal
    array unset eco_equal
    foreach sink [dict keys $sinks] {
        set pin [lindex [split $sink :] end]
        set inst [dict get $new_cells [join [lrange [split $sink :] 0 end-1] :]]
        if {"$inst:$pin" in $changed_sinks || $pin eq "CLK"} continue
        set net [dict get $new(pins,$inst) $pin]
        lappend eco_equal($net) [list $inst $pin]
    }
    dict create sinks $changed_sinks outputs $changed_outputs new $new_registers removed $removed_registers \
        renamed $renamed_registers
}

# driver of every net of the new netlist: {instance pin}, or {} for an input port
proc build_driver_map {var} {
    upvar 1 $var netlist
    global eco_driver eco_input
    array unset eco_driver
    array unset eco_input
    foreach port $netlist(ports) {
        if {[lindex $port 0] eq "input"} { set eco_input([lindex $port 1]) 1 }
    }
    foreach inst $netlist(insts) {
        set outputs [master_outputs $netlist(master,$inst)]
        foreach {pin net} $netlist(pins,$inst) {
            if {$pin in $outputs} { set eco_driver($net) [list $inst $pin] }
        }
    }
}

proc new_inst {master name} {
    set inst [odb::dbInst_create $::block [find_master $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    lappend ::eco_added $name
    return $inst
}

proc new_net {name} {
    set candidate $name
    for {set i 1} {[$::block findNet $candidate] ne "NULL"} {incr i} { set candidate ${name}_$i }
    odb::dbNet_create $::block $candidate
}

# A new register as the scan twin of its cell, with its output net
proc create_register {var inst} {
    upvar 1 $var netlist
    set master [dict get $::scan_flop_map $netlist(master,$inst)]
    set cell [new_inst $master [db_register_name $inst]]
    set q [dict get $netlist(pins,$inst) Q]
    set net [new_net [db_name $q]]
    [$cell findITerm Q] connect $net
    set ::eco_map($q) $net
    touch $net
}

# A register whose kind changed keeps its cell, place, clock leaf and scan position and takes its
# new name, and the scan twin of its new cell where that changed too
proc rename_register {base_var new_var old new} {
    upvar 1 $base_var base $new_var netlist
    set inst [$::block findInst [db_register_name $old]]
    if {$inst eq "NULL"} { error "eco: register $old is not in the layout" }
    set start [$inst getName]
    if {![$inst rename [db_register_name $new]]} { error "eco: cannot rename $old to $new" }
    set before [dict get $::scan_flop_map $base(master,$old)]
    set after [dict get $::scan_flop_map $netlist(master,$new)]
    if {$before ne $after} {
        if {![$inst swapMaster [find_master $after]]} { error "eco: cannot make $new a $after" }
    }
    dict set ::eco_renamed $start [$inst getName]
    puts "$::eco: register $old is now $new ([[$inst getMaster] getName]) in place"
}

# A register gone from the new netlist: its scan neighbours close up, and the logic that fed it is
# swept. Its readers must have been given their new logic already.
proc remove_register {name} {
    set inst [$::block findInst [db_register_name $name]]
    if {$inst eq "NULL"} { error "eco: register $name is not in the layout" }
    set q [[$inst findITerm Q] getNet]
    set feed [[$inst findITerm SCD] getNet]
    if {$q ne "NULL" && $feed ne "NULL"} {
        set successor [scan_successor $q]
        if {$successor ne ""} {
            $successor disconnect
            $successor connect $feed
            touch $feed
        }
    }
    if {$q ne "NULL" && [llength [net_loads $q]]} { error "eco: register $name is still read by [llength [net_loads $q]] pins" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        touch $net
        lappend ::eco_seed_nets [$net getName]
    }
    odb::dbInst_destroy $inst
    if {$q ne "NULL" && ![llength [$q getITerms]] && ![llength [$q getBTerms]]} { odb::dbNet_destroy $q }
    puts "$::eco: register $name removed"
}

# Layout net that carries a net of the new netlist: a register's output, an input port (behind its
# buffer), the net at a proved register input, or else a copy of its driver and that driver's cone
proc db_net_for {var name} {
    upvar 1 $var netlist
    global eco_map eco_driver eco_input eco_equal eco
    if {[info exists eco_map($name)]} { return $eco_map($name) }

    if {[info exists eco_input($name)]} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} { error "eco: no port $name in the layout" }
        set net [$bterm getNet]
        set loads [net_loads $net]
        if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set buffered [[[lindex $loads 0] getInst] findITerm X]
            set net [$buffered getNet]
        }
        return [set eco_map($name) $net]
    }

    if {![info exists eco_driver($name)]} { error "eco: net $name of the new netlist has no driver" }
    lassign $eco_driver($name) driver pin
    set master $netlist(master,$driver)
    if {[is_cut_cell $master]} {
        set inst [$::block findInst $driver]
        if {$inst eq "NULL"} { error "eco: register $driver is not in the layout" }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [new_net [db_name $name]]
            $iterm connect $net
            touch $net
        }
        return [set eco_map($name) $net]
    }

    set net [reuse_net $name]
    if {$net ne ""} { return [set eco_map($name) $net] }

    if {[info exists eco_equal($name)]} {
        set best ""
        foreach candidate $eco_equal($name) {
            lassign $candidate inst pin
            set cell [$::block findInst $inst]
            if {$cell eq "NULL"} continue
            set net [[$cell findITerm $pin] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set count [llength [net_loads $net]]
            if {$best eq "" || $count < $best_count} { set best $net; set best_count $count }
        }
        if {$best ne ""} { return [set eco_map($name) $best] }
    }

    set cell [new_inst $master [db_name ${eco}_$driver]]
    set outputs [master_outputs $master]
    foreach {cell_pin net} $netlist(pins,$driver) {
        if {$cell_pin ni $outputs} continue
        set db_net [new_net [db_name ${eco}_$net]]
        [$cell findITerm $cell_pin] connect $db_net
        set eco_map($net) $db_net
        touch $db_net
    }
    foreach {cell_pin net} $netlist(pins,$driver) {
        if {$cell_pin in $outputs} continue
        set db_net [db_net_for netlist $net]
        [$cell findITerm $cell_pin] connect $db_net
        touch $db_net
    }
    return $eco_map($name)
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::eco_seed_nets [$old getName]
    }
    $iterm connect $net
    touch $net
}

# One input pin of a register or macro onto the cone of the new netlist
proc connect_sink {var inst pin} {
    upvar 1 $var netlist
    set cell [$::block findInst $inst]
    if {$cell eq "NULL"} { error "eco: $inst is not in the layout" }
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst has no pin $pin" }
    if {![dict exists $netlist(pins,$inst) $pin]} { error "eco: $inst/$pin is unconnected in the new netlist" }
    reconnect $iterm [db_net_for netlist [dict get $netlist(pins,$inst) $pin]]
}

# An output port onto the cone of the new netlist, behind its port buffer
proc connect_output {var port} {
    upvar 1 $var netlist
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco: no port $port in the layout" }
    set net [db_net_for netlist $port]
    set driver [net_driver [$bterm getNet]]
    if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] && [llength [net_loads [$bterm getNet]]] == 0} {
        reconnect [[$driver getInst] findITerm A] $net
    } else {
        set old [$bterm getNet]
        $bterm disconnect
        touch $old
        lappend ::eco_seed_nets [$old getName]
        $bterm connect $net
        touch $net
    }
}

proc added_cells {{kind all}} {
    set cells {}
    foreach name $::eco_added {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set sequential [[$inst getMaster] isSequential]
        if {$kind eq "all" || ($kind eq "registers") == $sequential} { lappend cells $inst }
    }
    return $cells
}

# Cells at the centroid of their connected pins, repeated so that cells fed only by other cells of
# the list settle between their neighbours
proc place_new_cells {cells} {
    set fresh {}
    foreach inst $cells { dict set fresh $inst 1 }
    set neighbours {}
    foreach inst $cells {
        set list {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set members [$net getITerms]
            if {[llength $members] > 32} continue
            foreach other $members {
                if {[$other getInst] ne $inst} { lappend list [$other getInst] }
            }
            foreach bterm [$net getBTerms] { lappend list $bterm }
        }
        dict set neighbours $inst $list
    }
    set where {}
    for {set round 0} {$round < 30} {incr round} {
        foreach inst $cells {
            set sx 0
            set sy 0
            set count 0
            foreach other [dict get $neighbours $inst] {
                if {[string match *dbBTerm* $other]} {
                    set box [$other getBBox]
                    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                } elseif {[dict exists $fresh $other]} {
                    if {![dict exists $where $other]} continue
                    set point [dict get $where $other]
                } else {
                    set point [inst_center $other]
                }
                lassign $point x y
                incr sx $x
                incr sy $y
                incr count
            }
            if {$count} { dict set where $inst [list [expr {$sx / $count}] [expr {$sy / $count}]] }
        }
    }
    foreach inst $cells {
        if {![dict exists $where $inst]} { error "eco: [$inst getName] has no placed neighbour" }
        lassign [dict get $where $inst] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# Clock nets below a source, through buffers and inverters
proc clock_leaves {source} {
    set nets [list $source]
    set leaves {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        set flops 0
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
                incr flops
            }
        }
        if {$flops} { lappend leaves $net }
    }
    return $leaves
}

# A new or reclocked register onto the nearest leaf of its clock that has room
proc join_clock_leaf {var inst} {
    upvar 1 $var netlist
    global eco_driver max_fanout clock_leaf_size
    set clock [dict get $netlist(pins,$inst) CLK]
    if {[info exists ::eco_input($clock)]} {
        set source [[$::block findBTerm $clock] getNet]
    } else {
        lassign $eco_driver($clock) gate pin
        set source [[[$::block findInst $gate] findITerm $pin] getNet]
    }
    set cell [$::block findInst $inst]
    lassign [inst_center $cell] x y
    set best ""
    foreach leaf [clock_leaves $source] {
        set loads [llength [net_loads $leaf]]
        if {$loads + 1 > $max_fanout} continue
        set distance ""
        foreach iterm [net_loads $leaf] {
            lassign [inst_center [$iterm getInst]] lx ly
            set d [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance eq "" || $d < $distance} { set distance $d }
        }
        # a leaf of the reserved size wins over a fuller one up to 50 um further away
        if {$loads > $clock_leaf_size} { set distance [expr {$distance + 50000}] }
        if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    if {$best eq ""} { error "eco: no leaf of $clock has room for $inst" }
    reconnect [$cell findITerm CLK] $best
    dict set ::eco_clock_leaves [$best getName] 1

    # A new flip-flop stands among the leaf's sinks, so that its clock arrives as theirs does.
    if {[lsearch -exact $::eco_added [$cell getName]] >= 0} {
        set sx 0
        set sy 0
        set count 0
        foreach iterm [net_loads $best] {
            if {[$iterm getInst] eq $cell} continue
            lassign [inst_center [$iterm getInst]] lx ly
            incr sx $lx
            incr sy $ly
            incr count
        }
        set master [$cell getMaster]
        $cell setLocation [expr {$sx / $count - [$master getWidth] / 2}] [expr {$sy / $count - [$master getHeight] / 2}]
        $cell setPlacementStatus PLACED
    }
    puts "$::eco: $inst joins clock leaf [$best getName], now [llength [net_loads $best]] sinks"
}

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Next element of a scan chain after a flip-flop: the scan input, lockup latch or scan output that
# its output reaches, through buffers, inverters and delay cells only
proc scan_successor {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets] && $i < 256} {incr i} {
        set net [lindex $nets $i]
        foreach bterm [$net getBTerms] {
            if {[string match test_so* [$bterm getName]]} { return $bterm }
        }
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ($master eq $::lockup_latch && $pin eq "D")} { return $iterm }
            if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
                set out [lindex [lmap o [$inst getITerms] { if {[$o isOutputSignal]} { set o } else continue }] 0]
                if {$out ne "" && [$out getNet] ne "NULL"} {
                    # a port buffer in front of the scan output stands for it
                    foreach bterm [[$out getNet] getBTerms] {
                        if {[string match test_so* [$bterm getName]]} { return $iterm }
                    }
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return ""
}

# A new flip-flop into the chain of the nearest flip-flop of its clock, right after it
proc join_scan_chain {cell} {
    global eco_flop_domains
    if {![info exists eco_flop_domains]} {
        set eco_flop_domains {}
        foreach inst [$::block getInsts] {
            if {[$inst findITerm SCD] eq "NULL" || [lsearch -exact $::eco_added [$inst getName]] >= 0} continue
            dict set eco_flop_domains $inst [clock_port [[$inst findITerm CLK] getNet]]
        }
    }
    set domain [clock_port [[$cell findITerm CLK] getNet]]
    lassign [inst_center $cell] x y
    set best ""
    dict for {inst flop_domain} $eco_flop_domains {
        if {$flop_domain ne $domain} continue
        if {[regexp $::synchronizer_first_stage [$inst getName]]} continue
        lassign [inst_center $inst] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $d < $best_distance} {
            set q [[$inst findITerm Q] getNet]
            if {$q eq "NULL" || [scan_successor $q] eq ""} continue
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} { error "eco: no scan flip-flop of $domain for [$cell getName]" }

    # The new flip-flop takes the net that fed the successor, and the successor takes its output.
    set successor [scan_successor [[$best findITerm Q] getNet]]
    set feed [$successor getNet]
    set q [[$cell findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [new_net [db_name [$cell getName]_q]]
        [$cell findITerm Q] connect $q
    }
    if {[string match *dbBTerm* $successor]} {
        $successor disconnect
        $successor connect $q
    } else {
        $successor disconnect
        $successor connect $q
    }
    [$cell findITerm SCD] connect $feed
    touch $feed
    touch $q

    # shift enable of the neighbour, or of the nearest flip-flop whose enable net has room
    set enable ""
    set nearest ""
    dict for {inst flop_domain} $eco_flop_domains {
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [llength [net_loads $net]] >= $::max_fanout} continue
        lassign [inst_center $inst] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $d < $nearest} { set nearest $d; set enable $net }
    }
    if {$enable eq ""} { error "eco: no shift enable net with room for [$cell getName]" }
    [$cell findITerm SCE] connect $enable
    touch $enable
    puts "$::eco: [$cell getName] follows [$best getName] in its scan chain, [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# Gates that drive nothing any more, repeatedly; clock tree cells, registers and macros stay
proc sweep_dead_cells {} {
    set swept 0
    set work [lsort -unique $::eco_seed_nets]
    while {[llength $work]} {
        set next {}
        foreach name $work {
            set net [$::block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
            if {[llength [net_loads $net]] || [llength [$net getBTerms]]} continue
            set driver [net_driver $net]
            if {$driver eq ""} {
                if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            set live 0
            foreach iterm [$inst getITerms] {
                set out [$iterm getNet]
                if {[$iterm isOutputSignal] && $out ne "NULL" && ([llength [net_loads $out]] || [llength [$out getBTerms]])} { set live 1 }
            }
            if {$live} continue
            set outputs {}
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} { lappend outputs $other } else { lappend next [$other getName]; touch $other }
            }
            set index [lsearch -exact $::eco_added [$inst getName]]
            if {$index >= 0} { set ::eco_added [lreplace $::eco_added $index $index] } else { incr swept }
            odb::dbInst_destroy $inst
            foreach out $outputs { if {![llength [$out getITerms]] && ![llength [$out getBTerms]]} { odb::dbNet_destroy $out } }
        }
        set work [lsort -unique $next]
    }
    return $swept
}

# Every existing cell LOCKED around legalization and repair, so that only new cells move
# The start's cells by the names they have now. A register that the ECO renamed keeps its cell, its
# place and the clock wire that ends at its pin, so it counts as existing under its new name.
proc existing_cell_names {} {
    set names {}
    foreach name [dict keys $::start_cells] {
        if {[info exists ::eco_renamed] && [dict exists $::eco_renamed $name]} {
            set name [dict get $::eco_renamed $name]
        }
        dict set names $name 1
    }
    return $names
}

proc lock_existing_cells {{free {}}} {
    set locked {}
    set existing [existing_cell_names]
    foreach inst $free { dict unset existing [$inst getName] }
    foreach inst [$::block getInsts] {
        if {![dict exists $existing [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {cells} {
    foreach inst $cells { $inst setPlacementStatus PLACED }
}

# Every cell and net that the ECO did not make or touch is held for repair, so that repair works on
# the new logic alone, and so is every clock net. Returns what was set, for release_existing.
proc hold_existing {{free {}}} {
    set held {}
    set added {}
    set nets $::eco_touched
    set existing [existing_cell_names]
    foreach inst [$::block getInsts] {
        if {![dict exists $existing [$inst getName]]} { dict set added [$inst getName] 1 }
    }
    foreach net [$::block getNets] {
        if {![dict exists $::start_nets [$net getName]]} { dict set nets [$net getName] 1 }
    }
    foreach inst $free {
        dict set added [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] 1 }
        }
    }
    foreach inst [$::block getInsts] {
        if {[dict exists $added [$inst getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    foreach net [$::block getNets] {
        if {[$net isDoNotTouch]} continue
        if {[dict exists $nets [$net getName]] && [$net getSigType] ne "CLOCK"} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

# Pins over a slew, capacitance or fanout limit at the first scene (func, slow), from the report
# that report_check_types writes to path
proc electrical_violations {path} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
    set channel [open $path]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    close $channel
    return [lsort -unique $pins]
}

# Names of the nets on the given pins
proc pin_nets {pins} {
    set names {}
    foreach pin $pins {
        foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin]] { lappend names [get_full_name $net] }
    }
    return [lsort -unique $names]
}

# Existing logic cells on the paths that still miss setup or hold, worst paths first, at most limit
proc failing_path_cells {limit} {
    set cells {}
    foreach {delay scene} {max slow max shift_slow min fast min shift_fast} {
        foreach end [find_timing_paths -path_delay $delay -scene $scene -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
            foreach point [get_property $end points] {
                set name [get_full_name [[get_property $point pin] instance]]
                if {$name eq "" || [dict exists $cells $name]} continue
                set inst [$::block findInst $name]
                if {$inst eq "NULL" || ![dict exists $::start_cells [$inst getName]]} continue
                if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} continue
                set clock 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
                }
                if {$clock} continue
                dict set cells $name $inst
                if {[dict size $cells] >= $limit} { return [dict values $cells] }
            }
        }
    }
    return [dict values $cells]
}

# Worst slack at the given register, gate and macro input pins ({INST PIN}), the paths of the ECO
proc worst_slack_at {pins delay scene} {
    set objects {}
    foreach pin $pins {
        lassign $pin inst name
        set cell [$::block findInst [db_register_name $inst]]
        if {$cell ne "NULL"} { lappend objects {*}[get_pins -quiet "[$cell getName]/$name"] }
    }
    if {![llength $objects]} { return "" }
    set worst ""
    foreach end [find_timing_paths -to $objects -path_delay $delay -scene $scene -group_path_count [llength $objects] -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc timing_met {timing} {
    dict for {key slack} $timing { if {$slack < 0} { return 0 } }
    return 1
}

proc release_existing {held} {
    foreach object $held { $object setDoNotTouch 0 }
}

# Nets whose pins changed: those the edits touched, new nets and the nets of new cells
proc touched_nets {} {
    set names $::eco_touched
    foreach net [$::block getNets] {
        if {![dict exists $::start_nets [$net getName]]} { dict set names [$net getName] 1 }
    }
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set names [$net getName] 1 }
        }
    }
    set nets {}
    foreach name [dict keys $names] {
        set net [$::block findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# The clock trees stay as built: their cells and nets are not to be touched by routing or repair,
# but for the leaves that took a new flip-flop.
proc protect_clock_tree {} {
    set held {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[info exists ::eco_clock_leaves] && [dict exists $::eco_clock_leaves [$net getName]]} continue
        if {![$net isDoNotTouch]} { $net setDoNotTouch 1; lappend held $net }
        set driver [net_driver $net]
        if {$driver ne "" && ![[$driver getInst] isDoNotTouch]} { [$driver getInst] setDoNotTouch 1; lappend held [$driver getInst] }
    }
    return $held
}

# Chains from each scan input to its scan output, in the line format of the placement log
proc write_scan_report {path} {
    set fh [open $path w]
    set lines {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set bterm [$::block findBTerm "test_si\[$chain\]"]
        set net [$bterm getNet]
        set order {}
        set end ""
        while {$net ne "NULL" && [llength $order] < 100000} {
            set next [scan_successor $net]
            if {$next eq ""} break
            if {[string match *dbBTerm* $next]} { set end [$next getName]; break }
            set inst [$next getInst]
            if {[[$inst getMaster] getName] eq $::lockup_latch} {
                set net [[$inst findITerm Q] getNet]
                lappend order "lockup [$inst getName]"
                continue
            }
            if {[$inst findITerm SCD] eq "NULL"} {
                # a port buffer in front of the scan output
                set out [[$inst findITerm X] getNet]
                set end [[lindex [$out getBTerms] 0] getName]
                break
            }
            lappend order [$inst getName]
            set net [[$inst findITerm Q] getNet]
        }
        set flops [llength [lsearch -all -inline -not -glob $order "lockup *"]]
        if {$end ne "test_so\[$chain\]"} {
            set stop [expr {$net eq "NULL" ? "nothing" : "net [$net getName]"}]
            error "eco: chain $chain ends after [llength $order] elements at $stop, not at test_so\[$chain\]"
        }
        set line "scan: chain $chain, $flops flip-flops, from test_si\[$chain\] to test_so\[$chain\]"
        puts $line
        puts $fh $line
        lappend lines [list $chain $order]
    }
    foreach entry $lines {
        lassign $entry chain order
        set position 0
        foreach name $order { puts $fh "chain $chain [incr position] $name" }
    }
    close $fh
}

# Shapes of a net's wire, sorted: segments as layer and box, vias as name and origin
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    set shapes {}
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    return [lsort $shapes]
}

proc clock_wire_snapshot {} {
    set shapes {}
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "CLOCK"} { dict set shapes [$net getName] [wire_shapes $net] }
    }
    return $shapes
}

# Clock wires as routed in step1. While the router runs, each held clock net's wire is detached and
# its shapes stand as special wires of the net, which the router leaves alone and routes round; the
# extractor reads them as it reads the wire. A leaf named in except keeps its wire as a normal net,
# so the router only adds the branch to its new sink.
proc hold_clock_wires {{except {}}} {
    set held {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [lsearch -exact $except [$net getName]] >= 0} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        set iterator [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::delete_dbWireShapeItr $iterator
        odb::delete_dbShape $shape
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $special]
    }
    return $held
}

proc release_clock_wires {held} {
    foreach entry $held {
        lassign $entry net wire special
        odb::dbSWire_destroy $special
        $net clearSpecial
        $wire attach $net
    }
}

# Clock nets whose wire differs from the start. A leaf that took a new sink may only have gained
# shapes. Returns lines {name kind removed added}, kind being changed or branch.
set clock_changes_told {}

# Segments of lost that gained does not cover. The router may split a held segment where a branch
# joins it, which leaves the metal as it was.
proc uncovered {lost gained} {
    set left {}
    foreach shape $lost {
        if {[lindex $shape 0] eq "via"} { lappend left $shape; continue }
        lassign $shape layer x1 y1 x2 y2
        set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
        set pieces {}
        foreach other $gained {
            lassign $other name a1 b1 a2 b2
            if {$name ne $layer} continue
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

proc clock_wire_changes {start} {
    set changes {}
    dict for {name before} $start {
        set net [$::block findNet $name]
        set after [expr {$net eq "NULL" ? {} : [wire_shapes $net]}]
        if {$after eq $before} continue
        set lost {}
        foreach shape $before { if {[lsearch -sorted -exact $after $shape] < 0} { lappend lost $shape } }
        set gained {}
        foreach shape $after { if {[lsearch -sorted -exact $before $shape] < 0} { lappend gained $shape } }
        set leaf [expr {[info exists ::eco_clock_leaves] && [dict exists $::eco_clock_leaves $name]}]
        if {$leaf} { set lost [uncovered $lost $gained] }
        set removed [llength $lost]
        set added [llength $gained]
        set branch [expr {!$removed && $leaf}]
        lappend changes [list $name [expr {$branch ? "branch" : "changed"}] $removed $added]
        if {!$branch && ![dict exists $::clock_changes_told $name]} {
            dict set ::clock_changes_told $name 1
            foreach shape $before { if {[lsearch -sorted -exact $after $shape] < 0} { puts "$::eco: $name lost $shape" } }
            foreach shape $after { if {[lsearch -sorted -exact $before $shape] < 0} { puts "$::eco: $name gained $shape" } }
        }
    }
    return $changes
}

# Largest share of its capacitance and slew limits that any pin of each net takes at the slow corner
proc limit_shares {names} {
    set shares {}
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} continue
        sta::redirect_string_begin
        report_check_types -max_capacitance -max_slew -net $net -digits 5 -scenes slow
        set text [sta::redirect_string_end]
        set kind ""
        set cap 0.0
        set slew 0.0
        foreach line [split $text \n] {
            if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
            if {[regexp {^\s*\S+\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+[-0-9.eE]+\s+\((MET|VIOLATED)\)} $line -> limit value]} {
                if {$limit <= 0} continue
                if {$kind eq "capacitance"} { set cap [expr {max($cap, $value / $limit)}] }
                if {$kind eq "slew"} { set slew [expr {max($slew, $value / $limit)}] }
            }
        }
        dict set shares $name [list $cap $slew]
    }
    return $shares
}

# Signal nets that the ECO created or whose wire it changed
proc eco_signal_nets {} {
    set names {}
    foreach name [compare_wires $::start_wires] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} { lappend names $name }
    }
    return $names
}

# Nets above the share of their limits that the flow keeps in hand: {name cap_share slew_share}
proc nets_past_margin {shares} {
    set over {}
    set cap_bound [expr {1.0 - $::cap_margin / 100.0}]
    set slew_bound [expr {1.0 - $::slew_margin / 100.0}]
    dict for {name share} $shares {
        lassign $share cap slew
        if {$cap > $cap_bound || $slew > $slew_bound} { lappend over [list $name $cap $slew] }
    }
    return $over
}

# Resistance of each cut layer as the technology LEF gives it, in ohms a cut. The database holds a
# tenth of it (2 ohms a Via1 to Via4 cut, against the LEF's 20), and ECO routes step between layers
# often: in run eco_03 a repair net of 1,150 um with 76 cuts read 653 ohms in the stage and 2,041
# at sign-off, and the stage read setup 0.221 ns better than sign-off.
proc set_cut_resistances {lef} {
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set tech [ord::get_db_tech]
    set layer ""
    set cut 0
    set count 0
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set cut 0; continue }
        if {$layer eq ""} continue
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer ""; continue }
        if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1; continue }
        if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set db_layer [$tech findLayer $layer]
            if {$db_layer eq "NULL"} { error "eco: cut layer $layer of $lef is not in the database" }
            puts "$::eco: cut layer $layer at $ohms ohms, was [$db_layer getResistance]"
            $db_layer setResistance $ohms
            incr count
        }
    }
    if {!$count} { error "eco: no cut resistance found in $lef" }
}

# Extracted capacitance of every signal net with a wire at the slow corner (farads), by layout name
proc signal_net_caps {} {
    set scene [sta::find_scene slow]
    set caps {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "" || $sta_net eq "NULL"} { error "eco: no net [$net getName] in the timer" }
        dict set caps [$net getName] [$sta_net capacitance $scene max]
    }
    # The threshold cap_change is in farads: a value of a nanofarad or more means another unit.
    if {[dict size $caps] && [tcl::mathfunc::max {*}[dict values $caps]] >= 1e-9} {
        error "eco: net capacitances are not in farads"
    }
    return $caps
}

# Signal nets that the ECO neither created nor rerouted whose extracted capacitance changed since
# the start by more than cap_change (farads), mostly by the coupling of new wires beside them: in run
# eco_03 such a net went from 260 to 283 fF, and to 97.8 % of its limit at sign-off.
proc cap_changed_nets {rerouted} {
    set skip {}
    foreach name $rerouted { dict set skip $name 1 }
    set names {}
    dict for {name cap} [signal_net_caps] {
        if {[dict exists $skip $name] || ![dict exists $::start_caps $name]} continue
        if {abs($cap - [dict get $::start_caps $name]) > $::cap_change} { lappend names $name }
    }
    return $names
}

# Antenna repair after a route, up to three rounds
proc route_antennas {} {
    for {set round 0} {$round < 3} {incr round} {
        # The clock nets are held here too: antenna repair had a held clock wire jump to Metal5.
        set clock_wires [hold_clock_wires]
        set count [check_antennas -report_file $::build/route_antenna.rpt]
        if {$count} { repair_antennas $::antenna_diode -ratio_margin 30 }
        release_clock_wires $clock_wires
        if {!$count} return
        route_reaching_pins
    }
}

# Places of the cells and pins of the nets that repair may change, to find what it changed
proc free_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$::block getNets] {
        if {[dict exists $::eco_touched [$net getName]] || ![dict exists $::start_nets [$net getName]]} {
            dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        }
    }
    list $cells $nets
}

# Nets with a wire whose pins changed, moved or were resized since the snapshot
proc changed_since {snapshot} {
    lassign $snapshot cells nets
    set names {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set names [[$iterm getNet] getName] 1 }
        }
    }
    dict for {name pins} $nets {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set now [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        if {$now ne $pins} { dict set names $name 1 }
    }
    set changed {}
    foreach name [dict keys $names] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} { lappend changed $net }
    }
    return $changed
}

# Nets that the ECO created or rerouted, or whose capacitance it changed otherwise, past the flow's
# margins get buffers, while their drivers and loads stay as they are; the changed nets are routed
# again.
proc repair_margins {label} {
    extract_parasitics -for_timing -ext_model_file $::extraction_rules
    set names [eco_signal_nets]
    set coupled [cap_changed_nets $names]
    set past [nets_past_margin [limit_shares [concat $names $coupled]]]
    puts "$::eco: $label: [llength $names] nets created or rerouted, [llength $coupled] others with a changed capacitance, [llength $past] past the margins"
    if {![llength $past]} return
    foreach entry $past {
        lassign $entry name cap slew
        dict set ::eco_touched $name 1
        puts [format "%s: %s: %s at %.1f %% of its capacitance limit and %.1f %% of its slew limit" $::eco $label $name [expr {$cap * 100}] [expr {$slew * 100}]]
    }
    global_route -start_incremental
    set snapshot [free_snapshot]
    set held [hold_existing]
    set existing [lock_existing_cells]
    repair_design -cap_margin $::cap_margin -slew_margin $::slew_margin
    detailed_placement
    unlock_cells $existing
    release_existing $held
    set changed [changed_since $snapshot]
    foreach net $changed { odb::dbWire_destroy [$net getWire] }
    puts "$::eco: $label: [llength $changed] nets routed again"
    end_incremental_route
    route_reaching_pins
    route_antennas
}

# Lower-left corners of cells, by instance
proc cell_places {cells} {
    set places {}
    foreach inst $cells { dict set places [$inst getName] [$inst getLocation] }
    return $places
}

# Distance of each new cell from its aim: worst and mean, logged; returns the distances in um
proc report_aims {aims label} {
    set distances {}
    dict for {name aim} $aims {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $aim ax ay
        lassign [$inst getLocation] x y
        lappend distances [expr {(abs($x - $ax) + abs($y - $ay)) / 1000.0}]
        lappend named [list $name [lindex $distances end]]
    }
    if {![llength $distances]} { return {} }
    set sorted [lsort -real -decreasing $distances]
    set mean [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0}]
    set far 0
    foreach distance $distances { if {$distance > $::room_distance / 1000.0} { incr far } }
    puts [format "%s: new cells %s: %d cells, %.1f um worst and %.2f um mean from their aims, %d further than %.0f um" \
        $::eco $label [llength $distances] [lindex $sorted 0] $mean $far [expr {$::room_distance / 1000.0}]]
    puts "$::eco: new cells $label, furthest: [lrange [lsort -real -decreasing -index 1 $named] 0 4]"
    return $distances
}

proc far_cells {aims distance} {
    set far {}
    dict for {name aim} $aims {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $aim ax ay
        lassign [$inst getLocation] x y
        if {abs($x - $ax) + abs($y - $ay) > $distance} { lappend far $inst }
    }
    return $far
}

# Existing logic cells within radius of the far cells' aims, nearest first, at most limit. Registers,
# clock cells, macros and cells held against change stay.
proc room_cells {aims far radius limit} {
    set candidates {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]] || [$inst isDoNotTouch]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} { set clock 1 }
        }
        if {$clock} continue
        lassign [inst_center $inst] x y
        set nearest ""
        foreach cell $far {
            lassign [dict get $aims [$cell getName]] ax ay
            set d [expr {abs($x - $ax) + abs($y - $ay)}]
            if {$nearest eq "" || $d < $nearest} { set nearest $d }
        }
        if {$nearest <= $radius} { lappend candidates [list $inst $nearest] }
    }
    lmap entry [lrange [lsort -integer -index 1 $candidates] 0 [expr {$limit - 1}]] { lindex $entry 0 }
}

# Boxes around the wires and pins of the leaves named, 2 um wider on each side. A leaf that takes a
# new flip-flop reaches it beside other clock wires: with their halos two tracks wide and more, the
# router took parts of both leaves' wires off to reach the new sinks, so the halos give way there
# while the branches are routed.
proc leaf_reaches {names} {
    set boxes {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { error "eco: no clock leaf $name" }
        set xs {}
        set ys {}
        foreach shape [wire_shapes $net] {
            if {[lindex $shape 0] eq "via"} {
                lappend xs [lindex $shape 2]
                lappend ys [lindex $shape 3]
            } else {
                lappend xs [lindex $shape 1] [lindex $shape 3]
                lappend ys [lindex $shape 2] [lindex $shape 4]
            }
        }
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - 2000}] [expr {[tcl::mathfunc::min {*}$ys] - 2000}] \
            [expr {[tcl::mathfunc::max {*}$xs] + 2000}] [expr {[tcl::mathfunc::max {*}$ys] + 2000}]]
    }
    return $boxes
}

# Detailed route with the clock wires held and their halos blocked. The router names the pins that
# these shut in before it routes anything: the halos give way around their cells, a new cell that is
# shut in again moves to the nearest free place away from where it stood, and the router tries again.
proc route_reaching_pins {{except {}}} {
    set shut_places {}
    set clear [leaf_reaches $except]
    set seen {}
    for {set try 1} {$try <= 6} {incr try} {
        set halos [clock_halos $except $clear]
        set clock_wires [hold_clock_wires $except]
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::build/route_drc.rpt -verbose 0} message]
        set text [utl::teeStringEnd]
        release_clock_wires $clock_wires
        clear_clock_halos $halos
        if {!$failed} {
            set changed [llength [lsearch -all -index 1 [clock_wire_changes $::start_clock_wires] changed]]
            puts "$::eco: routed at try $try with [llength $halos] halo blockages, $changed clock nets changed"
            return
        }
        set cells {}
        set shut 0
        foreach {match name} [regexp -all -inline {No access point for (\S+)/[^/\s]+ \(} $text] {
            incr shut
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { error $message }
            set box [$inst getBBox]
            lappend clear [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
            if {[dict exists $seen $name]} {
                if {[dict exists $::start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
                    error "eco: $name has a pin that the router cannot reach, and it may not move: $message"
                }
                dict set cells $name $inst
            }
            dict set seen $name 1
        }
        if {!$shut} { error $message }
        if {[dict size $cells]} {
            global_route -start_incremental
            dict for {name inst} $cells {
                set box [$inst getBBox]
                lappend shut_places [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            set blockages [lmap place $shut_places { odb::dbBlockage_create $::block {*}$place }]
            set existing [lock_existing_cells]
            detailed_placement
            unlock_cells $existing
            foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
            dict for {name inst} $cells {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                    touch $net
                    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                }
            }
            end_incremental_route
        }
        puts "$::eco: route try $try: pins shut in on [llength $clear] cells, [dict size $cells] new cells move: [dict keys $cells]"
    }
    error "eco: pins still shut in after six tries"
}

# Setup, hold and limits on extracted wires, in rounds of repair and routing. The router's own
# repair loop cannot serve here: its placement check fails on cells under the held clock wires.
proc repair_on_wires {setup_margin hold_margin} {
    for {set round 1} {$round <= 3} {incr round} {
        extract_parasitics -for_timing -ext_model_file $::extraction_rules
        set before [scene_slacks]
        global_route -start_incremental
        set snapshot [free_snapshot]
        repair_design -cap_margin $::cap_margin -slew_margin $::slew_margin
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        set changed [changed_since $snapshot]
        foreach net $changed { odb::dbWire_destroy [$net getWire] }
        end_incremental_route
        # Repair takes the wires off the nets that it tries, also where it then takes the change back.
        set bare [llength [unrouted_nets]]
        puts "$::eco: repair round $round: [llength $changed] nets changed, $bare nets without wires routed again"
        if {!$bare} break
        route_reaching_pins
        route_antennas
    }
    extract_parasitics -for_timing -ext_model_file $::extraction_rules
}

# Signal nets with two pins or more and no wire
proc unrouted_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend nets $net }
    }
    return $nets
}

# Wires of the signal nets by layer: segments and the pads of their vias, {layer {rect ...}}
proc signal_rects {} {
    set tech [[ord::get_db] getTech]
    set rects {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
        foreach shape [wire_shapes $net] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind name x y
                set via [$tech findVia $name]
                if {$via eq "NULL"} { set via [$::block findVia $name] }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    dict lappend rects [$layer getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
                continue
            }
            dict lappend rects [lindex $shape 0] [lrange $shape 1 4]
        }
    }
    return $rects
}

# Clock nets that drive only clock buffers and inverters: the trunks above the leaves
proc clock_trunks {} {
    set trunks {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [net_loads $net]
        if {![llength $loads]} continue
        set trunk 1
        foreach iterm $loads {
            if {![is_repeater [$iterm getInst]]} { set trunk 0; break }
        }
        if {$trunk} { dict set trunks [$net getName] 1 }
    }
    return $trunks
}

# Clock halos. A wire routed along a clock wire on its layer adds its coupling to the clock's load,
# which sign-off counts as grounded capacitance: in a trial with the clock wires held, ECO nets run
# along a trunk moved 215 ps of arrival at the sinks below it. With only the track beside each clock
# wire blocked (run eco_03), ECO wires on the second to fifth tracks still added up to 11.5 fF to a
# trunk and shifted the arrivals below it by up to 22.4 ps. While the router runs, the tracks on
# either side of each clock segment are blocked, trunk_halo_tracks of them beside a trunk and
# leaf_halo_tracks beside a leaf, except where a signal wire lay at the start of the stage or lies
# now (with a spacing around it), so that a new wire may take the place of one that was there, and
# in the places given in clear. Returns the obstructions, for clear_clock_halos.
proc clock_halos {{except {}} {clear {}}} {
    set tech [[ord::get_db] getTech]
    set clock_rects {}
    set clock_pads {}
    set kept_rects [signal_rects]
    if {[info exists ::start_signal_rects]} {
        dict for {layer rects} $::start_signal_rects { dict lappend kept_rects $layer {*}$rects }
    }
    set trunks [clock_trunks]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set tracks [expr {[dict exists $trunks [$net getName]] ? $::trunk_halo_tracks : $::leaf_halo_tracks}]
        set listed [expr {[lsearch -exact $except [$net getName]] >= 0}]
        foreach shape [wire_shapes $net] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind name x y
                set via [$tech findVia $name]
                if {$via eq "NULL"} { set via [$::block findVia $name] }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    dict lappend clock_pads [$layer getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
                continue
            }
            if {!$listed} { dict lappend clock_rects [lindex $shape 0] [list {*}[lrange $shape 1 4] $tracks] }
        }
    }
    # supply wires and macros stand too
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                dict lappend kept_rects [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set obstructions {}
    set clearance 300
    dict for {name rects} $clock_rects {
        set layer [$tech findLayer $name]
        set pitch [$layer getPitch]
        set spacing [$layer getSpacing]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        # the halo keeps the layer's spacing from the clock wires themselves
        set halo {}
        set clock_set {}
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2 tracks
            set reach [expr {$tracks * $pitch}]
            if {$horizontal} {
                lappend halo [odb::newSetFromRect $x1 [expr {$y1 - $reach}] $x2 [expr {$y1 - $spacing}]] \
                    [odb::newSetFromRect $x1 [expr {$y2 + $spacing}] $x2 [expr {$y2 + $reach}]]
            } else {
                lappend halo [odb::newSetFromRect [expr {$x1 - $reach}] $y1 [expr {$x1 - $spacing}] $y2] \
                    [odb::newSetFromRect [expr {$x2 + $spacing}] $y1 [expr {$x2 + $reach}] $y2]
            }
        }
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2 tracks
            lappend clock_set [odb::newSetFromRect [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
        }
        set kept [lmap rect [concat $clear $macros] { odb::newSetFromRect {*}$rect }]
        if {[dict exists $clock_pads $name]} {
            foreach rect [dict get $clock_pads $name] {
                lassign $rect x1 y1 x2 y2
                lappend kept [odb::newSetFromRect [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
            }
        }
        foreach rect [expr {[dict exists $kept_rects $name] ? [dict get $kept_rects $name] : {}}] {
            lassign $rect x1 y1 x2 y2
            lappend kept [odb::newSetFromRect [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
        }
        set free [odb::subtractSet [odb::orSets $halo] [odb::orSets [concat $kept $clock_set]]]
        foreach rect [odb::getRectangles $free] {
            if {[$rect dx] <= 0 || [$rect dy] <= 0} continue
            lappend obstructions [odb::dbObstruction_create $::block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $obstructions
}

proc clear_clock_halos {obstructions} {
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
}

# End of an incremental global route with the clock wires held: otherwise it takes parts of clock
# wires off to reroute them with the nets around a crowded place, and splits their segments. The
# clock halos stand here too: where the global router did not know them, the detailed router left
# its guides round them, and a net of ECO A went from 302 to 756 um (trial with halos of five tracks
# for the detailed router alone).
proc end_incremental_route {{except {}} args} {
    set halos [clock_halos $except [leaf_reaches $except]]
    set clock_wires [hold_clock_wires $except]
    global_route -end_incremental {*}$args
    release_clock_wires $clock_wires
    clear_clock_halos $halos
}
