# Spare islands, scan chains, clock sinks and version tie pairs of a placed or routed database
# FIGURES_DB=final.odb [FLOW_LEVEL_SETTINGS=FILE]; prints lines that start with "spares:" or "version:"

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/settings.tcl
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} { source $::env(FLOW_LEVEL_SETTINGS) }
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc area {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }
proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName] }
proc repeater_output {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return NULL
}

# clock port behind a clock pin, and the clock gates on the way
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gates 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gates] }
        set inst [driver $net]
        if {$inst eq ""} break
        if {[string match *lgcp* [[$inst getMaster] getName]]} { incr gates }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    list "" $gates
}

# cells by role
set spares {}
set islands {}
set logic {}
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + [area $master]}]; continue }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {^spare_(\d+)_(\w+)_\d+$} [$inst getName] -> island kind]} {
        dict lappend spares $kind $inst
        dict lappend islands $island $inst
        set spare_area [expr {$spare_area + [area $master]}]
    } else {
        lappend logic [center $inst]
    }
}
if {![dict size $spares]} { puts "spares: none in [file tail $::env(FIGURES_DB)]" }

# islands
set island_centers {}
foreach island [lsort [dict keys $islands]] {
    set x1 Inf; set y1 Inf; set x2 -Inf; set y2 -Inf
    set kinds {}
    foreach inst [dict get $islands $island] {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]; set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]; set y2 [expr {max($y2, [$box yMax])}]
        regexp {^spare_\d+_(\w+)_\d+$} [$inst getName] -> kind
        dict incr kinds $kind
    }
    dict set island_centers $island [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    puts [format "spares: island %s at (%.1f, %.1f) um, %.1f x %.1f um, %d cells: %s" $island \
        [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]] [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] \
        [llength [dict get $islands $island]] [join [lmap {kind count} $kinds { string cat $kind " " $count }] {, }]]
}

# kinds and area
set spare_count 0
foreach kind [lsort [dict keys $spares]] {
    set insts [dict get $spares $kind]
    set masters {}
    set kind_area 0.0
    foreach inst $insts {
        dict incr masters [[$inst getMaster] getName]
        set kind_area [expr {$kind_area + [area [$inst getMaster]]}]
    }
    incr spare_count [llength $insts]
    set names [expr {[dict size $masters] == 1 ? [dict keys $masters] : [join [lmap {name count} $masters { string cat $name " " $count }] {, }]}]
    puts [format "spares: kind %-8s %4d cells %8.1f um2, %s" $kind [llength $insts] $kind_area $names]
}

# ties within the fanout limit, every gate input on a tie, and what repair may not touch
set most 0
set untied 0
set kept 0
set keepable 0
dict for {kind insts} $spares {
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$inst findITerm CLK] ne "NULL"} continue
        incr keepable
        if {[$inst isDoNotTouch]} { incr kept }
        if {[string match sg13g2_tie* [$master getName]]} {
            set net [repeater_output $inst]
            set most [expr {max($most, $net eq "NULL" ? 0 : [llength [$net getITerms]] - 1)}]
        } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                set source [expr {$net eq "NULL" ? "" : [driver $net]}]
                if {$source eq "" || ![string match sg13g2_tie* [[$source getMaster] getName]]} { incr untied }
            }
        }
    }
}
puts "spares: ties drive at most $most inputs each, $untied spare gate inputs without a tie, $kept of $keepable gates, ties and diodes kept from repair"

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "spares: %d cells of %d (%.2f %%), %.0f um2 of %.0f um2 of cells (%.2f %%)" $spare_count \
    [expr {$spare_count + [llength $logic]}] [expr {100.0 * $spare_count / ($spare_count + [llength $logic])}] \
    $spare_area $cell_area [expr {100 * $spare_area / $cell_area}]]
puts [format "spares: utilization %.2f %% with the spares, %.2f %% without (cells and macros over the core, fill aside)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}]]

# Farthest logic cell from each kind. The nearest instance of a kind lies in one of the three
# islands nearest the cell, since the islands stand far apart against their size.
set members {}
dict for {kind insts} $spares {
    foreach inst $insts {
        regexp {^spare_(\d+)_} [$inst getName] -> island
        dict lappend members $island,$kind [center $inst]
    }
}
set worst {}
foreach point $logic {
    lassign $point x y
    set near {}
    dict for {island centre} $island_centers {
        lappend near [list [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}] $island]
    }
    set near [lrange [lsort -real -index 0 $near] 0 2]
    dict for {kind insts} $spares {
        set best Inf
        set best_manhattan Inf
        foreach entry $near {
            set key [lindex $entry 1],$kind
            if {![dict exists $members $key]} continue
            foreach position [dict get $members $key] {
                lassign $position px py
                set best [expr {min($best, hypot($x - $px, $y - $py))}]
                set best_manhattan [expr {min($best_manhattan, abs($x - $px) + abs($y - $py))}]
            }
        }
        if {$best == Inf} {
            foreach inst $insts {
                lassign [center $inst] px py
                set best [expr {min($best, hypot($x - $px, $y - $py))}]
                set best_manhattan [expr {min($best_manhattan, abs($x - $px) + abs($y - $py))}]
            }
        }
        if {![dict exists $worst $kind] || $best > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $best $best_manhattan $point]
        } elseif {$best_manhattan > [lindex [dict get $worst $kind] 1]} {
            dict set worst $kind [lreplace [dict get $worst $kind] 1 1 $best_manhattan]
        }
    }
}
foreach kind [lsort [dict keys $worst]] {
    if {[llength [dict get $spares $kind]] < [dict size $islands]} continue
    lassign [dict get $worst $kind] distance manhattan point
    puts [format "spares: reach of %-8s farthest logic cell %.0f um away (%.0f um along the axes), at (%.0f, %.0f) um" \
        $kind [um $distance] [um $manhattan] [um [lindex $point 0]] [um [lindex $point 1]]]
}

# A flip-flop kind in some islands alone serves its own clock's registers.
set registers {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm SCE] eq "NULL" || [string match spare_* [$inst getName]]} continue
    dict lappend registers [lindex [clock_source $clock] 0] [center $inst]
}
dict for {kind insts} $spares {
    if {[llength $insts] == [dict size $islands] || [[lindex $insts 0] findITerm CLK] eq "NULL"} continue
    set port [lindex [clock_source [[lindex $insts 0] findITerm CLK]] 0]
    set farthest 0
    foreach point [dict get $registers $port] {
        lassign $point x y
        set best Inf
        foreach inst $insts {
            lassign [center $inst] px py
            set best [expr {min($best, hypot($x - $px, $y - $py))}]
        }
        set farthest [expr {max($farthest, $best)}]
    }
    puts [format "spares: reach of %-8s farthest %s register %.0f um away" $kind $port [um $farthest]]
}

# flip-flops of each clock: the spares among them, and how their leaves stand
set sinks {}
set spare_leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm SCE] eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} continue
    lassign [clock_source $clock] port gates
    set spare [string match spare_* [$inst getName]]
    dict incr sinks "$port $spare"
    if {$spare} {
        set leaf [$clock getNet]
        set leaf_sinks 0
        foreach iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { incr leaf_sinks } }
        dict lappend spare_leaves $port [list $gates $leaf_sinks]
    }
}
foreach port [lsort -unique [lmap key [dict keys $sinks] { lindex $key 0 }]] {
    set plain [expr {[dict exists $sinks "$port 0"] ? [dict get $sinks "$port 0"] : 0}]
    set added [expr {[dict exists $sinks "$port 1"] ? [dict get $sinks "$port 1"] : 0}]
    set line [format "spares: clock %s, %d flip-flops, %d of them spares (%.2f %% more sinks)" $port [expr {$plain + $added}] \
        $added [expr {$plain ? 100.0 * $added / $plain : 0}]]
    if {$added} {
        set gated [llength [lsearch -all -not -index 0 [dict get $spare_leaves $port] 0]]
        set largest [tcl::mathfunc::max {*}[lmap leaf [dict get $spare_leaves $port] { lindex $leaf 1 }]]
        append line ", $gated behind a clock gate, leaves of at most $largest sinks"
    }
    puts $line
}

# scan chains from test_si to test_so, through repeaters and lockup latches
proc scan_next {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq $::lockup_latch)} { return $inst }
        if {[is_repeater $inst]} {
            set next [scan_next [repeater_output $inst]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "test_si\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { puts "spares: chain $chain has no scan input"; continue }
    set net [$bterm getNet]
    set length 0
    set spare_flops 0
    for {set inst [scan_next $net]} {$inst ne "" && $length < 100000} {set inst [scan_next [repeater_output $inst]]} {
        if {[[$inst getMaster] getName] eq $lockup_latch} continue
        incr length
        if {[string match spare_* [$inst getName]]} { incr spare_flops }
    }
    lappend lengths $length
    puts "spares: chain $chain, $length flip-flops, $spare_flops of them spares"
}
if {[llength $lengths]} {
    puts "spares: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
}

# Version tie pairs: both cells, their gap, and the read logic that the loaded one drives, up to a
# port or a register
proc fanout_path {net depth} {
    foreach bterm [$net getBTerms] { return [list "port [$bterm getName]"] }
    if {$depth > 6} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set step "[$inst getName] ($master [[$iterm getMTerm] getName])"
        if {[$inst findITerm CLK] ne "NULL"} { return [list $step] }
        set out [repeater_output $inst]
        if {$out eq "NULL"} continue
        set rest [fanout_path $out [expr {$depth + 1}]]
        if {[llength $rest]} { return [concat [list $step] $rest] }
    }
    return {}
}
if {$version_tie_pairs ne ""} {
    set pairs {}
    foreach inst [$block getInsts] {
        if {[regexp $version_tie_pairs [$inst getName] -> pair]} { dict lappend pairs $pair $inst }
    }
    if {![dict size $pairs]} { puts "version: no tie pair matches $version_tie_pairs" }
    dict for {pair cells} $pairs {
        set loaded ""
        set line "version: $pair"
        foreach inst [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $cells] {
            set net [repeater_output $inst]
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
            if {$loads} { set loaded $inst }
            lassign [$inst getLocation] x y
            append line [format ", %s at (%.2f, %.2f) %s %d loads" [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] $loads]
        }
        if {[llength $cells] == 2} {
            lassign [lmap inst $cells { $inst getBBox }] a b
            set gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
            set same_row [expr {[$a yMin] == [$b yMin]}]
            append line [format ", gap %.2f um%s" [um $gap] [expr {$same_row ? "" : " across rows"}]]
        }
        puts $line
        if {$loaded ne ""} {
            puts "version: $pair drives [join [fanout_path [repeater_output $loaded] 0] { -> }]"
        } else {
            puts "version: $pair has no loaded tie"
        }
    }
}
