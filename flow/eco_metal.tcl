# Metal-only ECO on a routed database: reconnect spare cells by a planned patch, route the changed
# nets on the lower layers with every other wire held, and write the views

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl

set eco $::env(ECO_NAME)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
sram_hold_uncertainty
source [file dirname [info script]]/modes.tcl
stage_wire_values
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# base layers as they stand, for the check at the end
proc base_layers {} {
    set cells {}
    foreach inst [$::block getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $cells]
}
set start_cells [base_layers]

# Patch commands. Each records the nets whose pins it changes.
set changed_nets {}
proc mark_changed {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::changed_nets [$net getName] 1 }
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "$::eco: no instance $name" }
    return $inst
}

proc net_of {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "$::eco: no pin $name/$pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "$::eco: $name/$pin is not connected" }
    return $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "$::eco: net $name exists already" }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Only spare cells and the version tie pairs are given new inputs or outputs. Loads of existing nets
# may move from one existing net to another.
proc reconnect {name pin net} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "$::eco: no pin $name/$pin" }
    set old [$iterm getNet]
    # An existing gate's output may move only to a net that nothing drives yet
    if {[$iterm isOutputSignal] && ![string match spare_* $name] && ![string match *g_version* $name]
            && [$net getFirstOutput] ne "NULL"} {
        error "$::eco: $name/$pin would drive a net that has a driver"
    }
    mark_changed $old
    # Spare cells and tie pairs are kept from repair; the edit lifts that for the moment of the change.
    set inst [find_inst $name]
    set kept {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} { $object setDoNotTouch 0; lappend kept $object }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach object $kept { $object setDoNotTouch 1 }
    mark_changed $net
    lappend ::reconnections [list $name $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

set_routing_layers -signal $metal_eco_layers -clock $metal_eco_layers
global_route -start_incremental
set reconnections {}
source $::env(ECO_PATCH)
puts "$eco: [llength $reconnections] pins reconnected, [dict size $changed_nets] nets changed"

# every changed net with loads has exactly one driver after the patch
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$loads && $drivers != 1} { error "$eco: $name has $drivers drivers after the patch" }
}

# Shapes of a net's wire by layer, vias by their cut layer
proc wire_layers {wire} {
    set counts {}
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer ""
            foreach box [$via getBoxes] {
                set box_layer [$box getTechLayer]
                if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} { set layer [$box_layer getName] }
            }
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        dict incr counts $layer
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    return $counts
}

# Shapes of a wire on the held layers, for the comparison after routing
proc held_shapes {wire} {
    set shapes {}
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "CUT" && [$layer getName] in $::held_layers} {
                    lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
                }
            }
        } elseif {[[$shape getTechLayer] getName] in $::held_layers} {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    return [lsort -unique $shapes]
}

# The changed nets lose their wires and are routed anew on the lower layers. A net whose old wire
# reached a held layer is named, since that mask then loses its shapes.
set held_layers $metal_eco_held_layers
set old_layers {}
set old_held {}
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set old_layers $name [wire_layers $wire]
    set held_before [held_shapes $wire]
    if {[llength $held_before]} {
        dict set old_held $name $held_before
        puts "$eco: $name loses [llength $held_before] shapes on held layers: [lsort -unique [lmap shape $held_before { lindex $shape [expr {[lindex $shape 0] eq "via" ? 1 : 0}] }]]"
    }
    odb::dbWire_destroy $wire
}

# Every other wire is held: while the routers run, each net's wire is detached and its shapes stand
# as special wires of the net, which the routers leave alone and route round.
proc hold_wires {} {
    set held {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $::changed_nets [$net getName]]} continue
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

proc release_wires {held} {
    foreach entry $held {
        lassign $entry net wire special
        odb::dbSWire_destroy $special
        $net clearSpecial
        $wire attach $net
    }
}

# route the changed nets on the lower layers alone
set held [hold_wires]
puts "$eco: [llength $held] nets held"
global_route -end_incremental -allow_congestion -verbose
detailed_route -output_drc $build/eco_route_drc.rpt -verbose 1
release_wires $held

# Wires of the changed nets by layer, before and after
set net_list [open $build/$eco.nets w]
puts $net_list [join [lsort [dict keys $changed_nets]] \n]
close $net_list
set held_changes 0
set wire_report [open $build/$eco.wires w]
puts $wire_report [format "%-48s %-34s %s" net before after]
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    set before [expr {[dict exists $old_layers $name] ? [dict get $old_layers $name] : {}}]
    set wire [$net getWire]
    set after [expr {$wire eq "NULL" ? {} : [wire_layers $wire]}]
    puts $wire_report [format "%-48s %-34s %s" $name $before $after]
    if {$wire ne "NULL" && [llength [held_shapes $wire]]} {
        puts "$eco: $name took [llength [held_shapes $wire]] shapes on held layers"
        incr held_changes
    }
}
close $wire_report

# checks of the routed design
if {[base_layers] ne $start_cells} { error "$eco: a cell was added, removed, moved or swapped" }
detailed_route -check_only -output_drc $build/final_drc.rpt
set fh [open $build/final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $fh]]
close $fh
set antenna_count [check_antennas -report_file $build/final_antenna.rpt]
puts "$eco: $drc_count routing violations, $antenna_count antenna violations"

# Electrical margins of the changed nets at the slow corner: the flow's repair keeps cap_margin and
# slew_margin in hand, and so must the patch, which has no buffer to add; and the fanout limit.
extract_parasitics -for_timing -ext_model_file $extraction_rules
set margin_misses 0
foreach name [lsort [dict keys $changed_nets]] {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set cap_share 0.0
    set slew_share 0.0
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_slew -net $net -digits 5 -scenes slow
    set text [sta::redirect_string_end]
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
        if {[regexp {^\s*\S+\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+[-0-9.eE]+\s+\((MET|VIOLATED)\)} $line -> limit value]} {
            if {$limit <= 0} continue
            if {$kind eq "capacitance"} { set cap_share [expr {max($cap_share, $value / $limit)}] }
            if {$kind eq "slew"} { set slew_share [expr {max($slew_share, $value / $limit)}] }
        }
    }
    set loads [expr {[llength [[$block findNet $name] getITerms]] - 1}]
    set over [expr {$cap_share > 1.0 - $cap_margin / 100.0 || $slew_share > 1.0 - $slew_margin / 100.0 || $loads > $max_fanout}]
    puts [format "%s: %s, %d loads, at %.1f %% of its capacitance limit and %.1f %% of its slew limit%s" $eco $name \
        $loads [expr {$cap_share * 100}] [expr {$slew_share * 100}] [expr {$over ? ", past a limit or margin" : ""}]]
    incr margin_misses $over
}
stage_reports final

# views
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc
write_spef $build/final.spef
stream_gds $build/final.gds $platform/sg13g2.lyt [list \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $sram_views/gds/$sram_2p.gds \
    $sram_views/gds/$sram_1p.gds]
puts "$eco: final.def, final.v, final.spef and final.gds written"
if {$drc_count || $antenna_count || $margin_misses || $held_changes} {
    error "$eco: $drc_count routing violations, $antenna_count antenna violations, $margin_misses nets past the margins, $held_changes nets routed on held layers"
}
