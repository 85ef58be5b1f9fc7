# Functional ECO on a routed frn database: the changed registers' logic from a new netlist

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/eco_netlist.tcl
source [file dirname [info script]]/eco_edit.tcl
source [file dirname [info script]]/eco_reuse.tcl

set eco $::env(ECO_NAME)
set budget [expr {[info exists ::env(ECO_BUDGET)] ? $::env(ECO_BUDGET) : 400}]

# Room for new cells: distance from its aim past which a new cell may get room (dbu), the radius
# around its aim in which existing logic cells may then move (dbu), and the most that may be freed
# in one stage. Room is off by default: in run eco_03 it brought 8 of 104 far cells of ECO B nearer
# for 19 existing cells moved, and setup came out 0.04 ns worse (ECO_ROOM_RADIUS=10000 turns it on).
set room_distance 15000
set room_radius [expr {[info exists ::env(ECO_ROOM_RADIUS)] ? $::env(ECO_ROOM_RADIUS) : 0}]
set room_budget 150
# Halos: tracks blocked on either side of a clock trunk's and a clock leaf's wires while the router
# runs (clock_halos). Run eco_03 blocked one on each; coupling from the second to fifth tracks then
# made most of the arrival shift at existing sinks.
set trunk_halo_tracks [expr {[info exists ::env(ECO_TRUNK_HALO)] ? $::env(ECO_TRUNK_HALO) : 5}]
set leaf_halo_tracks [expr {[info exists ::env(ECO_LEAF_HALO)] ? $::env(ECO_LEAF_HALO) : 2}]
# A net that the ECO did not reroute is held to the margins too once its extracted capacitance
# changes by more than this, in farads as the timer gives it (1.5 fF, 0.5 % of the common 300 fF limit).
set cap_change 1.5e-15
set started [clock seconds]
interp recursionlimit {} 20000

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
source [file dirname [info script]]/modes.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set_cut_resistances $platform/lef/sg13g2_tech.lef
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# timing of the start database
extract_parasitics -for_timing -ext_model_file $extraction_rules
set timing_before [stage_timing start]
set arrivals_before [clock_arrivals]
remove_fillers
set start_cells [cell_snapshot]
set start_wires [wire_snapshot]
set start_clock_wires [clock_wire_snapshot]
set start_signal_rects [signal_rects]
set start_caps [signal_net_caps]
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }

# changed registers, by proof over both netlists cut at every register
read_netlist $::env(ECO_BASE_NETLIST) base
read_netlist $::env(ECO_NETLIST) new
set changes [changed_points base new $build]
set changed_sinks [dict get $changes sinks]
set changed_outputs [dict get $changes outputs]
set new_registers [dict get $changes new]
set removed_registers [dict get $changes removed]
set fh [open $build/changed.txt w]
foreach sink $changed_sinks { puts $fh "changed $sink" }
foreach port $changed_outputs { puts $fh "output $port" }
foreach inst $new_registers { puts $fh "new $inst" }
foreach inst $removed_registers { puts $fh "removed $inst" }
set renamed_registers [dict get $changes renamed]
foreach pair $renamed_registers { puts $fh "renamed [join $pair { }]" }
close $fh
set changed_registers [lsort -unique [lmap sink $changed_sinks { lindex [split $sink :] 0 }]]
foreach inst $changed_registers { puts "$eco: changed register $inst" }
foreach inst $new_registers { puts "$eco: new register $inst" }
foreach port $changed_outputs { puts "$eco: changed output $port" }
if {![llength $changed_sinks] && ![llength $changed_outputs] && ![llength $new_registers]} {
    error "$eco: the two netlists have the same next-state logic"
}

# Edits are followed by the incremental global router from here on.
global_route -start_incremental

# registers of a new kind under their new names, new registers as scan flip-flops, then the fan-in cones
foreach pair $renamed_registers { rename_register base new {*}$pair }
build_driver_map new

# layout nets that carry nets of the new cones already, so that the cones reuse them
set roots {}
foreach sink $changed_sinks {
    lassign [split $sink :] inst pin
    if {$pin ne "CLK"} { lappend roots [dict get $new(pins,$inst) $pin] }
}
foreach inst $new_registers {
    foreach {pin net} $new(pins,$inst) { if {$pin ni {CLK Q}} { lappend roots $net } }
}
lappend roots {*}$changed_outputs
find_equal_nets new [cone_nets new $roots] $build

set reclocked {}
foreach inst $new_registers { create_register new $inst }
foreach sink $changed_sinks {
    lassign [split $sink :] inst pin
    if {$pin eq "CLK"} { lappend reclocked $inst; continue }
    connect_sink new $inst $pin
}
foreach inst $new_registers {
    foreach {pin net} $new(pins,$inst) {
        if {$pin in {CLK Q}} continue
        connect_sink new $inst $pin
    }
}
foreach port $changed_outputs { connect_output new $port }
foreach inst $removed_registers { remove_register $inst }

# dead logic
set swept [sweep_dead_cells]
puts "$eco: [llength $eco_added] cells added, $swept cells swept"

# Placement of the new cells alone. A new flip-flop joins the nearest clock leaf with room and
# stands among its sinks, and the new gates settle between the registers they join.
place_new_cells [added_cells]
foreach inst [concat $new_registers $reclocked] { join_clock_leaf new $inst }
place_new_cells [added_cells gates]
set aims [cell_places [added_cells]]
set existing [lock_existing_cells]
detailed_placement
unlock_cells $existing
check_placement -verbose
set placed_distances [report_aims $aims legalized]

# The rows next to the changed logic are full, and with every existing cell locked the legalizer
# put a new cell 259 um from its aim. Where a new cell lands further than room_distance away, the
# logic cells within room_radius of its aim may make way by short moves, which count against the
# budget; clock cells and registers stay, since their clock wires are held.
set room_moves 0
set far [far_cells $aims $room_distance]
if {[llength $far] && $room_radius > 0} {
    set movable [room_cells $aims $far $room_radius $room_budget]
    foreach inst $far { $inst setLocation {*}[dict get $aims [$inst getName]] }
    set existing [lock_existing_cells $movable]
    detailed_placement
    unlock_cells $existing
    check_placement -verbose
    foreach inst $movable {
        lassign [dict get $start_cells [$inst getName]] master x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]} continue
        incr room_moves
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
    puts "$eco: [llength $far] new cells further than [expr {$room_distance / 1000.0}] um from their aims, [llength $movable] existing cells free to make way, $room_moves moved"
    set placed_distances [report_aims $aims "with room"]
}

# scan chains of the new flip-flops, from their legal places
foreach inst $new_registers {
    set cell [$block findInst [db_register_name $inst]]
    join_scan_chain $cell
    lassign [inst_center $cell] x y
    set leaf [[$cell findITerm CLK] getNet]
    set nearest ""
    foreach iterm [net_loads $leaf] {
        if {[$iterm getInst] eq $cell} continue
        lassign [inst_center [$iterm getInst]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    puts [format "%s: %s stands %.1f um from the nearest other sink of %s" $eco $inst [expr {$nearest / 1000.0}] [$leaf getName]]
}

# Setup margin of the new cells' repair: they cost nothing against the budget, so it aims at the
# start's setup slack.
set new_cell_margin [expr {max($setup_margin, min([dict get $timing_before func_slow_setup], 2.0))}]

# First repair of the new logic on wires estimated from placement, so that its long nets get
# buffers and its cells their size before they are routed
set held [hold_existing]
estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $new_cell_margin -skip_cell_moves
set existing [lock_existing_cells]
detailed_placement
unlock_cells $existing
release_existing $held
check_placement -verbose

# Routing of the nets whose pins changed, with every clock net held as routed. The new flip-flops'
# clock pins stay off their leaves until the rest is routed, so that a leaf then gains only its
# branch while everything around it stands.
foreach net [touched_nets] {
    if {[$net getSigType] eq "CLOCK"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set branches {}
foreach inst [added_cells registers] {
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
        lappend branches [list $pin [$pin getNet]]
        $pin disconnect
    }
}
end_incremental_route {} -congestion_report_file $build/route_congestion.rpt
set clock_held [protect_clock_tree]
route_reaching_pins

# branches to the new flip-flops
if {[llength $branches]} {
    global_route -start_incremental
    foreach branch $branches {
        lassign $branch pin leaf
        $pin connect $leaf
    }
    # The global router would take the leaves' wires off to reroute them; held there, they keep
    # them, and the detailed router only adds the branches.
    set leaves [lsort -unique [lmap branch $branches { [lindex $branch 1] getName }]]
    end_incremental_route
    route_reaching_pins $leaves
}

# From here on the leaves are held with their branches too, and the new flip-flops keep their places.
set new_flops [added_cells registers]
foreach inst $new_flops {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
set clock_changes [clock_wire_changes $start_clock_wires]
foreach change $clock_changes { puts "$eco: clock net [lindex $change 0] [lindex $change 1]: [lindex $change 2] shapes removed, [lindex $change 3] added" }
route_antennas

# The reroute can take a net past the margins that the flow keeps: a net of 1,500 um around the
# exponent banks went from 210 to 360 fF when the router moved it to make room. Every net that the
# ECO created or rerouted is held to them, and one past them gets buffers while its driver and loads
# stay as they are.
repair_margins routed

# Setup, hold and limits on extracted wires, on the new logic and the nets it touched first. Where
# that leaves a miss, the existing cells on the failing paths may change too, within the budget.
set held [hold_existing]
set existing [lock_existing_cells]
repair_on_wires $new_cell_margin $hold_margin
unlock_cells $existing
release_existing $held
set timing_repaired [scene_slacks]
puts "$eco: after repair of the new cells: [join [lmap {key slack} $timing_repaired { format {%s %.3f} $key $slack }] {, }]"
if {![timing_met $timing_repaired]} {
    lassign [compare_cells $start_cells $build/changed_cells.txt] moved resized
    set free [failing_path_cells [expr {($budget - $moved - $resized) / 2}]]
    puts "$eco: [llength $free] existing cells on failing paths may change"
    set held [hold_existing $free]
    set existing [lock_existing_cells $free]
    repair_on_wires $setup_margin $hold_margin
    unlock_cells $existing
    release_existing $held
}
repair_margins repaired
release_existing $clock_held
foreach inst $new_flops {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
}
check_placement -verbose

# fill and checks
filler_placement $fill_cells
global_connect
check_placement -verbose
set clock_nets_mend 0
set clock_leaf_size $max_fanout
source [file dirname [info script]]/clock_nets.tcl
detailed_route -check_only -output_drc $build/final_drc.rpt
set fh [open $build/final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $fh]]
close $fh
set antenna_count [check_antennas -report_file $build/final_antenna.rpt]

extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $build/final.spef
set timing_after [stage_timing final]
set eco_pins [lmap sink $changed_sinks { split $sink : }]
foreach inst $new_registers { lappend eco_pins [list $inst D] }
set eco_setup [worst_slack_at $eco_pins max slow]
set eco_hold [worst_slack_at $eco_pins min fast]

# the layout's logic against the new netlist
set differ [check_against_netlist new $build final_check]

# scan chains as they now stand
write_scan_report $build/scan.rpt

# figures against the start database
lassign [compare_cells $start_cells $build/changed_cells.txt] moved resized removed
set rerouted [llength [compare_wires $start_wires]]
set final_distances [report_aims $aims final]
set clock_changes [clock_wire_changes $start_clock_wires]
set clock_nets [lmap change $clock_changes { lindex $change 0 }]
set clock_rerouted [llength [lsearch -all -index 1 $clock_changes changed]]
set clock_branches [llength [lsearch -all -index 1 $clock_changes branch]]

# electrical margins on what the ECO created or rerouted, and on the nets whose capacitance it
# changed otherwise
set eco_nets [eco_signal_nets]
set coupled_nets [cap_changed_nets $eco_nets]
set eco_shares [limit_shares [concat $eco_nets $coupled_nets]]
set worst_cap 0.0
set worst_slew 0.0
dict for {name share} $eco_shares {
    lassign $share cap slew
    if {$cap > $worst_cap} { set worst_cap $cap; set worst_cap_net $name }
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_slew_net $name }
}
set eco_past [nets_past_margin $eco_shares]
set rerouted_signal [llength $eco_nets]
foreach entry $eco_past { puts [format "%s: %s at %.1f %% of its capacitance limit and %.1f %% of its slew limit" $eco {*}[lrange $entry 0 0] [expr {[lindex $entry 1] * 100}] [expr {[lindex $entry 2] * 100}]] }
if {[info exists worst_cap_net]} { puts [format "%s: highest capacitance share %.1f %% on %s, highest slew share %.1f %% on %s" $eco [expr {$worst_cap * 100}] $worst_cap_net [expr {$worst_slew * 100}] $worst_slew_net] }
# Clock nets that the router moved, with the change of clock arrival at the sinks below them
set arrivals_after [clock_arrivals]
set clock_shift 0.0
set shifts {}
dict for {name arrival} $arrivals_before {
    if {[dict exists $arrivals_after $name]} {
        set shift [expr {abs([dict get $arrivals_after $name] - $arrival)}]
        set clock_shift [expr {max($clock_shift, $shift)}]
        lappend shifts [list $name $arrival [dict get $arrivals_after $name] $shift]
    }
}
foreach entry [lrange [lsort -real -decreasing -index 3 $shifts] 0 9] {
    lassign $entry name before after shift
    set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
    puts [format "%s: clock arrival at %s on %s: %.4f ns -> %.4f ns" $eco $name $leaf $before $after]
}
set clock_lines {}
foreach change $clock_changes {
    lassign $change net kind shapes_removed shapes_added
    set leaf [expr {$kind eq "branch" ? "took a new flip-flop and gained $shapes_added shapes" : "changed: $shapes_removed shapes removed, $shapes_added added"}]
    set before [expr {[dict exists $start_wires $net] ? [lindex [dict get $start_wires $net] 0] / 1000.0 : 0}]
    set after [expr {[[$block findNet $net] getWire] eq "NULL" ? 0 : [[[$block findNet $net] getWire] getLength] / 1000.0}]
    set shift 0.0
    foreach iterm [net_loads [$block findNet $net]] {
        set name [[$iterm getInst] getName]
        if {[dict exists $arrivals_before $name] && [dict exists $arrivals_after $name]} {
            set shift [expr {max($shift, abs([dict get $arrivals_after $name] - [dict get $arrivals_before $name]))}]
        }
    }
    lappend clock_lines [format "clock net %s %s, %.1f um -> %.1f um of wire, clock arrival at its sinks moved by up to %.1f ps" \
        $net $leaf $before $after [expr {$shift * 1000}]]
}
foreach line $clock_lines { puts "$eco: $line" }
set figures [list \
    registers_changed [llength $changed_registers] \
    registers_new [llength $new_registers] \
    registers_renamed [llength $renamed_registers] \
    registers_removed [llength $removed_registers] \
    outputs_changed [llength $changed_outputs] \
    nets_reused [llength [array names eco_reuse_used]] \
    cells_added [llength $eco_added] \
    cells_swept $swept \
    cells_moved $moved \
    cells_resized $resized \
    cells_removed $removed \
    budget_used [expr {$moved + $resized}] \
    budget $budget \
    nets_rerouted $rerouted \
    clock_nets_changed $clock_rerouted \
    clock_leaves_branched $clock_branches \
    clock_arrival_shift_ps [format %.1f [expr {$clock_shift * 1000}]] \
    new_cells_aim_worst_um [format %.1f [tcl::mathfunc::max 0 {*}$final_distances]] \
    new_cells_aim_mean_um [format %.2f [expr {[llength $final_distances] ? [tcl::mathop::+ {*}$final_distances] / [llength $final_distances] : 0}]] \
    room_moves $room_moves \
    eco_nets $rerouted_signal \
    eco_nets_coupled [llength $coupled_nets] \
    eco_nets_past_margins [llength $eco_past] \
    eco_worst_cap_pct [format %.1f [expr {$worst_cap * 100}]] \
    eco_worst_slew_pct [format %.1f [expr {$worst_slew * 100}]] \
    eco_paths_setup [expr {$eco_setup eq "" ? "none" : [format %.3f $eco_setup]}] \
    eco_paths_hold [expr {$eco_hold eq "" ? "none" : [format %.3f $eco_hold]}] \
    drc $drc_count \
    antennas $antenna_count \
    minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]]
set fh [open $build/$eco.rpt w]
foreach {key value} $figures { puts $fh [format "%-20s %s" $key $value] }
foreach {key before} $timing_before {
    puts $fh [format "%-20s %8.3f ns -> %8.3f ns" $key $before [dict get $timing_after $key]]
}
foreach line $clock_lines { puts $fh $line }
set changed_cells [open $build/changed_cells.txt]
foreach line [split [read $changed_cells] \n] { if {[regexp {^(moved|resized|renamed) } $line]} { puts $fh $line } }
close $changed_cells
set scan [open $build/scan.rpt]
foreach line [split [read $scan] \n] { if {[string match "scan: *" $line]} { puts $fh $line } }
close $scan
foreach stage {start final} {
    set latency [open $build/${stage}_latency.rpt]
    puts $fh "clock latency at $stage:\n[string trim [read $latency]]"
    close $latency
}
close $fh
foreach {key value} $figures { puts "$eco: $key $value" }
foreach {key before} $timing_before {
    puts [format "%s: %s %.3f ns before, %.3f ns after" $eco $key $before [dict get $timing_after $key]]
}

# views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
write_sdc $build/final.sdc
stream_gds $build/final.gds $platform/sg13g2.lyt [list \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $sram_views/gds/$sram_2p.gds \
    $sram_views/gds/$sram_1p.gds]

# limits of the change
set failures {}
if {$moved + $resized > $budget} { lappend failures "[expr {$moved + $resized}] existing cells moved or resized, over $budget" }
if {$drc_count} { lappend failures "$drc_count routing violations" }
set bare [unrouted_nets]
if {[llength $bare]} { lappend failures "[llength $bare] nets without wires: [lrange [lmap net $bare { $net getName }] 0 4]" }
if {$clock_rerouted} { lappend failures "$clock_rerouted clock nets changed: [lrange [lmap change $clock_changes { if {[lindex $change 1] eq {changed}} { lindex $change 0 } else continue }] 0 4]" }
if {[llength $eco_past]} { lappend failures "[llength $eco_past] nets created, rerouted or coupled anew past $cap_margin % of capacitance or $slew_margin % of slew in hand" }
if {$antenna_count} { lappend failures "$antenna_count antenna violations" }
if {[llength $differ]} { lappend failures "[llength $differ] register, gate or macro inputs differ from the new netlist or could not be compared" }
dict for {key slack} $timing_after {
    if {$slack < 0} { lappend failures [format "%s slack %.3f ns" $key $slack] }
}
set final_violations [electrical_violations $build/final_drv.rpt]
if {[llength $final_violations]} { lappend failures "[llength $final_violations] pins over a slew, capacitance or fanout limit: [lrange $final_violations 0 4]" }
foreach failure $failures { puts "$eco: FAIL $failure" }
if {[llength $failures]} { error "$eco: [llength $failures] failures" }
puts "$eco: final.odb, final.def, final.v, final.spef and final.gds written"
