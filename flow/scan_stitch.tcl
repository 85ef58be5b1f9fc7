# Scan chains by location, lockup latches between clock domains, shift enable buffer tree

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# A synchronizer's first stage, by name or by a data input from another clock domain or a constant.
# It must not end a chain.
proc first_stage {inst domains} {
    if {[regexp $::synchronizer_first_stage [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {[dict exists $domains [$driver getName]] && [dict get $domains [$driver getName]] ne [dict get $domains [$inst getName]]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] { return 1 }
    return 0
}

set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { error "scan: no clock port behind [$inst getName]" }
    dict set domains [$inst getName] $root
    lappend flops $inst
}

# Order by domain, then in a serpentine over horizontal stripes, so that each chain covers one region
# and the domains meet in at most one chain. The APB domain comes first: the last chain then ends in
# the core domain, against whose clock the scan outputs are timed.
set flop_count [llength $flops]
set stripe [expr {int([[$block getDieArea] yMax] / (2 * $scan_chains))}]
set keyed {}
foreach inst $flops {
    lassign [inst_center $inst] x y
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    set domain [dict get $domains [$inst getName]]
    lappend keyed [list [expr {$domain eq "clk" ? 1 : 0}] $row $along $inst]
}
set ordered {}
foreach entry [lsort -command {apply {{a b} {
    foreach i {0 1 2} {
        if {[lindex $a $i] < [lindex $b $i]} { return -1 }
        if {[lindex $a $i] > [lindex $b $i]} { return 1 }
    }
    return 0
}}} $keyed] { lappend ordered [lindex $entry 3] }

# A synchronizer's first stage must feed its second stage alone, so it never stands before the lockup
# latch where the domains meet: a later flip-flop of its domain takes that place.
for {set last 0} {$last + 1 < $flop_count} {incr last} {
    set here [dict get $domains [[lindex $ordered $last] getName]]
    if {$here ne [dict get $domains [[lindex $ordered [expr {$last + 1}]] getName]]} break
}
if {$last + 1 < $flop_count} {
    for {set i $last} {$i > 0 && [first_stage [lindex $ordered $i] $domains]} {incr i -1} {}
    set ordered [concat [lrange $ordered 0 [expr {$i - 1}]] [lrange $ordered [expr {$i + 1}] $last] \
        [list [lindex $ordered $i]] [lrange $ordered [expr {$last + 1}] end]]
}

set tie_high ""
proc tie_high_net {} {
    if {$::tie_high ne ""} { return $::tie_high }
    set master [[lindex [[ord::get_db] getLibs] 0] findMaster sg13g2_tiehi]
    set cell [odb::dbInst_create $::block $master scan_lockup_tie]
    set ::tie_high [odb::dbNet_create $::block scan_lockup_tie_net]
    [$cell findITerm L_HI] connect $::tie_high
    $cell setLocation {*}[inst_center [lindex $::ordered 0]]
    $cell setPlacementStatus PLACED
    return $::tie_high
}
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_[llength [$::block getNets]]"]
        $q connect $net
    }
    return $net
}
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return $bterm
}

set lockups 0
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    if {![llength $members]} { error "scan: chain $chain is empty" }

    # a synchronizer's first stage never ends a chain
    set last [expr {[llength $members] - 1}]
    for {set i $last} {$i > 0 && [first_stage [lindex $members $i] $domains]} {incr i -1} {}
    if {$i != $last} {
        set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
    }

    set scan_in [[port_net test_si\[$chain\]] getNet]
    if {$scan_in eq "NULL"} {
        set scan_in [odb::dbNet_create $block test_si_$chain]
        [port_net test_si\[$chain\]] connect $scan_in
    }
    set previous ""
    set source $scan_in
    foreach inst $members {
        if {$previous ne "" && [dict get $domains [$previous getName]] ne [dict get $domains [$inst getName]]} {
            # A latch open while the launching clock is low holds the data for half a cycle, so the
            # capturing domain sees it with hold margin whatever the skew between the two trees.
            set master [[lindex [[ord::get_db] getLibs] 0] findMaster $lockup_latch]
            set latch [odb::dbInst_create $block $master "scan_lockup_$lockups"]
            set latched [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [tie_high_net]
            [$latch findITerm Q] connect $latched
            $latch setLocation {*}[inst_center $previous]
            $latch setPlacementStatus PLACED
            set source $latched
            incr lockups
        }
        [$inst findITerm SCD] connect $source
        set source [output_net $inst]
        set previous $inst
    }

    # the RTL ties the scan output low until here
    set scan_out [port_net test_so\[$chain\]]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        # A net that outlives the port must not keep its name, or a reader of the DEF that joins
        # nets by name ties its loads to the chain's output
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        } elseif {[$old getName] eq [$scan_out getName]} {
            $old rename "scan_tied_$chain"
        }
    }
    $scan_out connect $source
    puts "scan: chain $chain, [llength $members] flip-flops, from test_si\[$chain\] to test_so\[$chain\]"
}
puts "scan: $flop_count flip-flops in $scan_chains chains, $lockups lockup latches"

# Shift enable: a tree of buffers by location, at most eight loads a net
proc cluster {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs {}
    set ys {}
    foreach item $items { lassign [lindex $item 1] x y; lappend xs $x; lappend ys $y }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index [list 1 $axis] $items]
    set groups [expr {int(ceil(double([llength $items]) / $limit))}]
    set half [expr {int(ceil($groups / 2.0)) * $limit}]
    if {$half >= [llength $sorted]} { set half [expr {[llength $sorted] / 2}] }
    concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] [cluster [lrange $sorted $half end] $limit]
}
set buffer_master [[lindex [[ord::get_db] getLibs] 0] findMaster sg13g2_buf_4]
set loads {}
foreach iterm [$scan_enable getITerms] {
    lappend loads [list $iterm [inst_center [$iterm getInst]]]
}
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
    set next {}
    foreach group [cluster $loads $scan_enable_fanout] {
        set sx 0
        set sy 0
        foreach item $group { lassign [lindex $item 1] x y; incr sx $x; incr sy $y }
        set center [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        set buffer [odb::dbInst_create $block $buffer_master "scan_enable_${level}_$buffers"]
        set net [odb::dbNet_create $block "scan_enable_${level}_${buffers}_net"]
        foreach item $group { set iterm [lindex $item 0]; $iterm disconnect; $iterm connect $net }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $scan_enable
        $buffer setLocation {*}$center
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $center]
        incr buffers
    }
    set loads $next
    incr level
}
puts "scan: shift enable tree of $buffers buffers in $level levels"

global_connect
