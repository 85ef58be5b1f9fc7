# Floorplan and scan targets of frn, held against a floorplan or placed DEF and the flow's settings
# CHECK_DEF=DEF CHECK_STAGE=floorplan|placed openroad -exit scripts/check_floorplan.tcl

set script_dir [file dirname [file normalize [info script]]]
set repo [file dirname $script_dir]
set def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
source $repo/flow/settings.tcl
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} { source $::env(FLOW_LEVEL_SETTINGS) }

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_2p.lef
read_lef $sram_views/lef/$sram_1p.lef
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
if {[info exists ::env(FLOORPLAN_FAULT)]} { source $::env(FLOORPLAN_FAULT) }

set failures 0
proc box {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }
proc fail {text} { puts "FAIL $text"; incr ::failures }
proc pass {text} { puts "ok   $text" }
proc expect {condition text} { if {[uplevel 1 [list expr $condition]]} { pass $text } else { fail $text } }

# targets of the specification
set target_utilization 0.46
set target_aspect 1.4
set target_keepout 0.06
set target_chains 8
set top_signal_layer Metal5
set chip_layer TopMetal2

# the flow's settings against them
expect {abs($utilization - $target_utilization) < 1e-6} "settings: utilization $utilization"
expect {abs($aspect_ratio - $target_aspect) < 1e-6} "settings: aspect ratio $aspect_ratio"
expect {abs($keepout_share - $target_keepout) < 1e-6} "settings: keep-out share $keepout_share"
expect {$scan_chains == $target_chains} "settings: $scan_chains scan chains"
expect {[lindex [split $signal_layers -] end] eq $top_signal_layer} "settings: signals up to [lindex [split $signal_layers -] end]"
expect {$supply_pin_layer eq "TopMetal1"} "settings: supply pins on $supply_pin_layer"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
expect {abs([um [$core dy]] / [um [$core dx]] - $target_aspect) < 0.01} \
    [format "outline: core %.2f x %.2f um, height over width %.3f" [um [$core dx]] [um [$core dy]] [expr {[um [$core dy]] / [um [$core dx]]}]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set used [expr {($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
    expect {abs($used - $target_utilization) < 0.01} [format "outline: utilization %.1f %% (cells with scan flip-flops and macros over the core)" [expr {100 * $used}]]
} else {
    pass [format "outline: %.1f %% of the core used after placement and repair" [expr {100 * $used}]]
}

# keep-out: a placement blockage at the north-east corner, obstructions on every layer below TopMetal1
set keepout {0 0 0 0}
set found_keepout 0
foreach blockage [$block getBlockages] {
    set candidate [box [$blockage getBBox]]
    if {[lindex $candidate 2] == [$die xMax] && [lindex $candidate 3] == [$die yMax]} { set keepout $candidate; set found_keepout 1 }
}
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
if {!$found_keepout} {
    fail "keep-out: no placement blockage at the north-east corner"
} else {
    set share [expr {double($keepout_x2 - $keepout_x1) * ($keepout_y2 - $keepout_y1) / ([$die dx] * double([$die dy]))}]
    expect {abs($share - $target_keepout) < 0.005} [format "keep-out: %.2f x %.2f um, %.2f %% of the die" \
        [um [expr {$keepout_x2 - $keepout_x1}]] [um [expr {$keepout_y2 - $keepout_y1}]] [expr {100 * $share}]]
    set covered {}
    foreach obstruction [$block getObstructions] {
        lassign [box [$obstruction getBBox]] x1 y1 x2 y2
        if {$x1 <= $keepout_x1 && $y1 <= $keepout_y1 && $x2 >= $keepout_x2 && $y2 >= $keepout_y2} {
            lappend covered [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        expect {$layer in $covered} "keep-out: routing obstruction on $layer"
    }
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
# Rows keep their margin from the keep-out, since a cell's rails and wells reach past its outline.
set margin [expr {round($keepout_row_margin * [$block getDbUnitsPerMicron]) - 1}]
set keepout_grown [list [expr {$keepout_x1 - $margin}] [expr {$keepout_y1 - $margin}] $keepout_x2 $keepout_y2]
set rows_inside 0
foreach row [$block getRows] { if {[overlaps [box [$row getBBox]] $keepout_grown]} { incr rows_inside } }
expect {$rows_inside == 0} [format "keep-out: %d rows inside or within %.2f um of it" $rows_inside $keepout_row_margin]
set cells_inside {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box [$inst getBBox]] $keepout]} { lappend cells_inside [$inst getName] }
}
expect {[llength $cells_inside] == 0} "keep-out: [llength $cells_inside] instances inside [lrange $cells_inside 0 2]"
set wires_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] <= 5 && [overlaps [box $wire] $keepout]} { incr wires_inside }
        }
    }
}
expect {$wires_inside == 0} "keep-out: $wires_inside supply shapes below TopMetal1 inside"

# macros: the column flush with the east core edge, pin edges facing the channels, banks above it
set macros {}
dict for {role spec} $macro_names {
    lassign $spec master pattern
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "^$pattern" [$inst getName]]} { lappend found $inst }
    }
    expect {[llength $found] == 1} "macro $role: one instance of $master"
    if {[llength $found] == 1} { dict set macros $role [lindex $found 0] }
}
set orientations [dict create {*}[concat {*}[lmap {role orientation gap} $column { list $role $orientation }]]]
# exponent banks side by side at R0, pins down, or stacked at R270, pin edges west (the level's setting)
set bank_orientation [dict get {row R0 stack R270} $bank_arrangement]
dict set orientations bank0 $bank_orientation
dict set orientations bank1 $bank_orientation
# the SRAMs' pins lie on their south edge at R0; R90 turns that edge east, R270 west
proc pin_edge {orientation} {
    if {[dict exists {R0 down MX up R180 up MY down R90 east R270 west} $orientation]} {
        return [dict get {R0 down MX up R180 up MY down R90 east R270 west} $orientation]
    }
    return "on a turned and mirrored edge"
}
set previous_top 0
foreach role [concat [dict keys $orientations]] {
    if {![dict exists $macros $role]} continue
    set inst [dict get $macros $role]
    set box [$inst getBBox]
    expect {[$inst getOrient] eq [dict get $orientations $role]} "macro $role: orientation [$inst getOrient], pins [pin_edge [$inst getOrient]]"
    expect {![overlaps [box $box] $keepout]} "macro $role: outside the keep-out"
    expect {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} "macro $role: fixed"
    if {$role in {child0 child1 child2 local uplink} || ($role eq "bank1" && $bank_arrangement eq "row")} {
        expect {[$box xMax] == [$core xMax]} "macro $role: flush with the east core edge"
    }
    if {$role in {child0 child1 child2 local uplink}} {
        expect {[$box yMin] >= $previous_top} "macro $role: above the one before it in the column"
        set previous_top [$box yMax]
    }
}
if {[dict exists $macros bank0] && [dict exists $macros uplink]} {
    expect {[[[dict get $macros bank0] getBBox] yMin] > [[[dict get $macros uplink] getBBox] yMax]} "macros: exponent banks above the uplink buffer"
    if {$bank_arrangement eq "stack" && [dict exists $macros bank1]} {
        set column_west [[[dict get $macros uplink] getBBox] xMin]
        expect {[[[dict get $macros bank0] getBBox] xMin] == $column_west && [[[dict get $macros bank1] getBBox] xMin] == $column_west} \
            "macros: exponent banks at the column's west edge, [um $column_west] um"
        expect {[[[dict get $macros bank1] getBBox] yMin] > [[[dict get $macros bank0] getBBox] yMax]} "macros: bank1 above bank0"
    }
}

# SRAM places and orientations against a reference layout (the second stepping against step1)
if {[info exists ::env(CHECK_REFERENCE_DEF)] && $::env(CHECK_REFERENCE_DEF) ne ""} {
    set reference [dict create]
    set stream [open $::env(CHECK_REFERENCE_DEF)]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*-\s+(\S+)\s+(RM_\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orientation]} {
            set orientation [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orientation]
            dict set reference $name [list $master $x $y $orientation]
        }
    }
    close $stream
    expect {[dict size $reference] == [dict size $macro_names]} "macros: [dict size $reference] SRAMs in the reference layout"
    dict for {name place} $reference {
        lassign $place master x y orientation
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { expect 0 "macro $name: in the layout"; continue }
        lassign [$inst getLocation] have_x have_y
        expect {[[$inst getMaster] getName] eq $master && $have_x == $x && $have_y == $y && [$inst getOrient] eq $orientation} \
            "macro $name: at ([um $have_x], [um $have_y]) [$inst getOrient], as in the reference layout"
    }
}

# pins by edge
proc side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {
    west {^(tgt_|lane_|retry_|clk$|rst_n$)}
    south {^child[0-2]_}
    east {^(up_|host_)}
    north {^(apb_|test_)}
}
set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { dict set pin_layers supply [[$box getTechLayer] getName] 1 } }
        continue
    }
    set want ""
    dict for {edge pattern} $sides { if {[regexp $pattern $name]} { set want $edge } }
    set have [side $bterm]
    if {$want ne $have} { lappend misplaced "$name ($have, not $want)" }
    if {$have in {north east} && [overlaps [box [$bterm getBBox]] $keepout]} { lappend misplaced "$name (in the keep-out)" }
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { dict set pin_layers signal [[$box getTechLayer] getName] 1 } }
}
expect {[llength $misplaced] == 0} "pins: [llength $misplaced] on the wrong edge [lrange $misplaced 0 3]"
set west_order {}
foreach bterm [$block getBTerms] {
    if {[side $bterm] ne "west"} continue
    if {[regexp {^lane_(ax|ay|az|pot)} [$bterm getName] -> band]} { dict lappend west_order $band [[$bterm getBBox] yMin] }
}
set bands_in_order 1
set last_top -1
foreach band {ax ay az pot} {
    if {![dict exists $west_order $band]} { set bands_in_order 0; break }
    set low [tcl::mathfunc::min {*}[dict get $west_order $band]]
    if {$low < $last_top} { set bands_in_order 0 }
    set last_top [tcl::mathfunc::max {*}[dict get $west_order $band]]
}
expect {$bands_in_order} "pins: west bands x, y, z, pot from south to north, apart"
# West pins on each layer stand at least four tracks apart, so that each has room for its wire.
set west_by_layer {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [side $bterm] ne "west"} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            dict lappend west_by_layer [[$shape getTechLayer] getName] [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
    }
}
set least_pitch [expr {4 * $track_pitch_y}]
dict for {layer centres} $west_by_layer {
    set centres [lsort -integer $centres]
    set closest ""
    for {set i 1} {$i < [llength $centres]} {incr i} {
        set gap [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
        if {$closest eq "" || $gap < $closest} { set closest $gap }
    }
    if {$closest eq ""} continue
    expect {[um $closest] >= $least_pitch - 1e-6} [format "pins: %d west pins on %s, at least %.2f um apart" \
        [llength $centres] $layer [um $closest]]
}
set clock_y [[[$block findBTerm clk] getBBox] yMin]
expect {abs($clock_y - [$die yMax] / 2.0) < 0.1 * [$die yMax]} [format "pins: clk at %.0f um on a west edge of %.0f um" [um $clock_y] $die_height]

# layers
foreach layer [dict keys [dict get $pin_layers signal]] {
    expect {[[$tech findLayer $layer] getRoutingLevel] <= 5} "layers: signal pins on $layer"
}
expect {[dict keys [dict get $pin_layers supply]] eq $supply_pin_layer} "layers: supply pins on [dict keys [dict get $pin_layers supply]]"
set on_chip_layer 0
set above_signal 0
set signal_in_keepout 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $chip_layer} { incr on_chip_layer }
        }
    }
    if {[$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            # Walk the wire's paths: layers above Metal5, and segments that enter the keep-out
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            set previous {}
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                set layer [$decoder getLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} { incr above_signal }
                if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                    set point [lrange [$decoder getPoint] 0 1]
                    if {$previous eq {}} { set previous $point }
                    lassign $previous x1 y1
                    lassign $point x2 y2
                    set segment [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
                    if {[overlaps $segment $keepout]} { incr signal_in_keepout }
                    set previous $point
                } elseif {$opcode < $odb::dbWireDecoder_POINT} {
                    set previous {}
                }
            }
        }
    }
}
expect {$on_chip_layer == 0} "layers: $on_chip_layer shapes on $chip_layer"
expect {$above_signal == 0} "layers: $above_signal signal shapes above $top_signal_layer"
expect {$signal_in_keepout == 0} "keep-out: $signal_in_keepout signal wire segments inside"

if {$stage ne "placed"} {
    puts "check_floorplan: $failures failures"
    if {$failures} { exit 1 }
    exit 0
}

# scan: chains traced from test_si to test_so, through buffers and lockup latches
# Scan loads of a net, through buffers and inverters; each comes with the count of inversions
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($master eq $::lockup_latch && $pin eq "D")} {
            lappend found [list $iterm $inverted]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master -> kind]} {
            set out [[$inst findITerm [expr {$kind ne "inv" ? "X" : "Y"}]] getNet]
            if {$out ne "NULL"} { lappend found {*}[scan_loads $out [expr {$inverted + ($kind eq "inv")}]] }
        }
    }
    return $found
}
proc reaches_port {net name {inverted 0}} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $name} { return [expr {$inverted % 2 == 0}] } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName] -> kind]} {
            set out [[$inst findITerm [expr {$kind ne "inv" ? "X" : "Y"}]] getNet]
            if {$out ne "NULL" && [reaches_port $out $name [expr {$inverted + ($kind eq "inv")}]]} { return 1 }
        }
    }
    return 0
}
proc clock_net_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 } }
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "test_si\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend chain_faults "test_si\[$chain\] unconnected"; continue }
    set net [$bterm getNet]
    set length 0
    set previous_domain ""
    set last ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} { lappend chain_faults "chain $chain forks after $length flip-flops"; break }
        lassign [lindex $loads 0] load inverted
        set inst [$load getInst]
        if {$inverted % 2} { lappend chain_faults "chain $chain inverts before [$inst getName]" }
        if {[[$inst getMaster] getName] eq $lockup_latch} {
            set previous_domain latched
        } else {
            set domain [clock_net_root [$inst findITerm CLK]]
            if {$previous_domain ne "" && $previous_domain ne "latched" && $domain ne $previous_domain} {
                lappend chain_faults "chain $chain changes from $previous_domain to $domain without a lockup latch"
            }
            set previous_domain $domain
            if {[dict get $scan_flops [$inst getName]]} { lappend chain_faults "[$inst getName] is in two chains"; break }
            dict set scan_flops [$inst getName] 1
            incr length
            set last $inst
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} { lappend chain_faults "chain $chain ends at [$inst getName] with no output"; break }
    }
    if {![reaches_port $net "test_so\[$chain\]"]} { lappend chain_faults "chain $chain does not reach test_so\[$chain\]" }
    if {$last ne "" && [regexp $synchronizer_first_stage [$last getName]]} { lappend chain_faults "chain $chain ends on a synchronizer's first stage [$last getName]" }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
expect {[llength $chain_faults] == 0} "scan: chains whole [lrange $chain_faults 0 3]"
expect {$unchained == 0} "scan: $unchained scan flip-flops in no chain"
if {[llength $lengths] == $target_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    expect {$spread <= 0.02 * [tcl::mathfunc::max {*}$lengths] + 1} "scan: [llength $lengths] chains of $lengths flip-flops"
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { incr plain_flops }
}
expect {$plain_flops == 0} "scan: $plain_flops flip-flops without a scan input"

# shift enable: a buffer tree, at most eight loads a net
set worst_fanout 0
set pending [list [[$block findBTerm test_se] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] } }
        }
    }
    set worst_fanout [expr {max($worst_fanout, $loads)}]
}
expect {$worst_fanout <= $scan_enable_fanout} "scan: shift enable tree, at most $worst_fanout loads a net"

puts "check_floorplan: $failures failures"
if {$failures} { exit 1 }
