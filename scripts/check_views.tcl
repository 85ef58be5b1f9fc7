# Hand-off views of frn against their layout
# VIEW_CHECK=layout: abstract, netlist, SPEF, GDS and SDC against the DEF.
# VIEW_CHECK=model, then VIEW_CHECK=timing, for each VIEW_CORNER: the corner's timing model at the
# block's boundary, then the same figures from flat timing of the layout with that corner's SPEF.

set part $::env(VIEW_CHECK)
set views [file normalize $::env(VIEW_DIR)]
set work $views/work
file mkdir $work
set top frn
set corner_names {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "check_views: $::failures failures ($::part)"
        exit 1
    }
    puts "check_views: passed ($::part)"
    exit 0
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# {name direction width} of each port in the netlist's module header
proc netlist_ports {path top} {
    set text [read_text $path]
    set start [string first "module $top " $text]
    if {$start < 0} { return {} }
    set header [string range $text $start [string first "wire " $text $start]]
    set ports {}
    foreach {all direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $header] {
        lappend ports [list $name $direction [string trim $range]]
    }
    return $ports
}

if {$part eq "layout"} {
    set corners slow
    source [file dirname [info script]]/../flow/setup.tcl
    set layout $build/final.def

    # views present
    set expected {frn.gds frn.lef frn.v frn_func.sdc frn_shift.sdc}
    foreach corner $corner_names { lappend expected frn_$corner.lib frn_$corner.spef }
    foreach file $expected {
        if {![file exists $views/$file] || [file size $views/$file] == 0} { fail "$file is missing or empty" }
    }
    set timing_reports [glob -nocomplain $views/reports/timing/*/*/*.rpt]
    set ir_reports [glob -nocomplain $views/reports/ir/*.log]
    if {![llength $timing_reports]} { fail "no sign-off timing report among the views" }
    if {![llength $ir_reports]} { fail "no sign-off IR report among the views" }
    puts "ok views: [llength $expected] files, [llength $timing_reports] timing and [llength $ir_reports] IR reports"
    if {$failures} finish

    read_lef $views/frn.lef
    read_def $layout
    set block [ord::get_db_block]
    if {[$block getName] ne $top} { fail "the layout is of [$block getName], not $top" }
    set die [$block getDieArea]
    set die_x [$die xMin]
    set die_y [$die yMin]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "frn.lef holds no macro $top"
        finish
    }

    # outline
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail "abstract is [$master getWidth] by [$master getHeight], die is [$die dx] by [$die dy] (database units)"
    }

    # pins: names, directions, layers and shapes
    set layout_pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set layout_pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
    }
    set abstract_pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $die_x}] [expr {[$box yMin] + $die_y}] \
                    [expr {[$box xMax] + $die_x}] [expr {[$box yMax] + $die_y}]]
            }
        }
        dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
    }
    set before $failures
    set shape_count 0
    dict for {name pin} $layout_pins {
        if {![dict exists $abstract_pins $name]} {
            fail "pin $name of the layout is missing from the abstract"
            continue
        }
        lassign $pin direction shapes
        lassign [dict get $abstract_pins $name] abstract_direction abstract_shapes
        incr shape_count [llength $shapes]
        if {$direction ne $abstract_direction} {
            fail "pin $name is $abstract_direction in the abstract and $direction in the layout"
        }
        if {$shapes ne $abstract_shapes} {
            set only_layout [lmap shape $shapes { if {$shape in $abstract_shapes} continue; set shape }]
            set only_abstract [lmap shape $abstract_shapes { if {$shape in $shapes} continue; set shape }]
            fail "pin $name: shapes only in the layout {$only_layout}, only in the abstract {$only_abstract}"
        }
    }
    dict for {name pin} $abstract_pins {
        if {![dict exists $layout_pins $name]} {
            fail "pin $name of the abstract is not in the layout"
        }
    }
    if {$failures == $before} { puts "ok abstract pins: [dict size $layout_pins] pins and $shape_count shapes as in the layout" }

    # extent of the layout on each routing layer: cells and macros, special nets, then routed nets
    set extent {}
    proc widen {layer x0 y0 x1 y1} {
        upvar extent extent
        if {[dict exists $extent $layer]} {
            lassign [dict get $extent $layer] a0 b0 a1 b1
            set x0 [expr {min($x0, $a0)}]
            set y0 [expr {min($y0, $b0)}]
            set x1 [expr {max($x1, $a1)}]
            set y1 [expr {max($y1, $b1)}]
        }
        dict set extent $layer [list $x0 $y0 $x1 $y1]
    }
    set master_layers {}
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        set cell_name [$cell getName]
        if {![dict exists $master_layers $cell_name]} {
            set layers {}
            foreach mterm [$cell getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] { if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] } }
                }
            }
            foreach box [$cell getObstructions] { if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] } }
            dict set master_layers $cell_name [lsort -unique $layers]
        }
        set box [$inst getBBox]
        foreach layer [dict get $master_layers $cell_name] { widen $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                widen [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    # Routed nets are read from the DEF text: a wire's points are enough for its extent, since wires are
    # far narrower than the die.
    set channel [open $layout]
    set in_nets 0
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            if {[string match "NETS *" $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {![regexp {(?:ROUTED|NEW) (\S+) (.*)$} $line -> layer rest]} continue
        set x ""
        set y ""
        foreach {-> px py} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $rest] {
            if {$px ne "*"} { set x $px }
            if {$py ne "*"} { set y $py }
            widen $layer $x $y $x $y
        }
    }
    close $channel

    # obstructions: every layer in use is closed over its extent, and no other layer is closed
    set closed {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq "NULL"} continue
        dict lappend closed [[$box getTechLayer] getName] [list [expr {[$box xMin] + $die_x}] [expr {[$box yMin] + $die_y}] \
            [expr {[$box xMax] + $die_x}] [expr {[$box yMax] + $die_y}]]
    }
    proc covered {area rectangles} {
        lassign $area x0 y0 x1 y1
        set xs [list $x0 $x1]
        set ys [list $y0 $y1]
        foreach rectangle $rectangles {
            lassign $rectangle a0 b0 a1 b1
            foreach x [list $a0 $a1] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
            foreach y [list $b0 $b1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
        }
        set xs [lsort -integer -unique $xs]
        set ys [lsort -integer -unique $ys]
        for {set i 1} {$i < [llength $xs]} {incr i} {
            set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
            for {set j 1} {$j < [llength $ys]} {incr j} {
                set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
                set inside 0
                foreach rectangle $rectangles {
                    lassign $rectangle a0 b0 a1 b1
                    if {$x >= $a0 && $x <= $a1 && $y >= $b0 && $y <= $b1} { set inside 1; break }
                }
                if {!$inside} { return [list $x $y] }
            }
        }
        return {}
    }
    set before $failures
    dict for {layer area} $extent {
        if {[[[ord::get_db_tech] findLayer $layer] getType] ne "ROUTING"} continue
        if {![dict exists $closed $layer]} {
            fail "layer $layer is used by the layout over {$area} and not obstructed in the abstract"
            continue
        }
        set open [covered $area [dict get $closed $layer]]
        if {[llength $open]} {
            fail "layer $layer is used by the layout at ($open) outside the abstract's obstructions"
        }
    }
    dict for {layer rectangles} $closed {
        if {![dict exists $extent $layer]} {
            fail "the abstract obstructs $layer, which the layout leaves free"
        }
        foreach rectangle $rectangles {
            lassign $rectangle a0 b0 a1 b1
            if {$a0 < [$die xMin] || $b0 < [$die yMin] || $a1 > [$die xMax] || $b1 > [$die yMax]} {
                fail "an obstruction on $layer reaches outside the die: $rectangle"
                }
        }
    }
    if {$failures == $before} { puts "ok abstract obstructions: [lsort [dict keys $closed]] cover the layout's shapes" }

    # netlist: the top and its ports
    set ports [netlist_ports $views/frn.v $top]
    if {![llength $ports]} {
        fail "frn.v has no module $top"
    } else {
        set names {}
        foreach port $ports {
            lassign $port name direction range
            if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend names "$name\[$bit\]" }
            } else {
                lappend names $name
            }
        }
        set signals [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; $bterm getName }]
        set missing [lmap name $signals { if {$name in $names} continue; set name }]
        set extra [lmap name $names { if {$name in $signals} continue; set name }]
        if {[llength $missing] || [llength $extra]} {
            fail "frn.v ports differ from the layout's: missing {$missing}, extra {$extra}"
        } else {
            puts "ok netlist: module $top with the layout's [llength $names] signal ports"
        }
    }

    # SPEF headers
    set before $failures
    foreach corner $corner_names {
        set channel [open $views/frn_$corner.spef]
        set head [read $channel 4096]
        close $channel
        if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> design] || $design ne $top} {
            fail "frn_$corner.spef does not name $top as its design"
        }
    }
    if {$failures == $before} { puts "ok parasitics: each corner's SPEF names $top" }

    # GDS: a structure named after the top that no other structure references
    set channel [open $views/frn.gds rb]
    set stream [read $channel]
    close $channel
    set padded [expr {[string length $top] % 2 ? "$top\0" : $top}]
    set length [binary format S [expr {4 + [string length $padded]}]]
    if {[string range $stream 0 3] ne "\x00\x06\x00\x02"} {
        fail "frn.gds does not begin with a GDSII header"
    } elseif {[string first "$length\x06\x06$padded" $stream] < 0} {
        fail "frn.gds holds no structure $top"
    } elseif {[string first "$length\x12\x06$padded" $stream] >= 0} {
        fail "frn.gds places $top inside another structure, so $top is not its top"
    } else {
        puts "ok layout stream: frn.gds holds the top structure $top"
    }

    # constraints of both modes
    foreach mode {func shift} {
        if {![regexp -line {^create_clock .*\[get_ports clk\]} [read_text $views/frn_$mode.sdc]]} {
            fail "frn_$mode.sdc creates no clock on port clk"
        }
    }
    finish
}

# Timing figures at the boundary, the same on both sides: the slack of every input and output, each
# port timed from its clocks at the port, and the clocks' own figures. They are taken twice: with
# sharp clock edges and slow data edges, then with the drivers of the functional SDC. Both use the
# SDC's output loads, which are the loads that the specification gives the block.
set corner $::env(VIEW_CORNER)
set short_corner [lindex [split $corner _] 0]
set clock_slew 0.15
set data_slew 0.3

# Tolerances, as model slack less flat slack. An optimistic model can hide a miss at the top, so it
# gets a fifth of the hold uncertainty. A pessimistic one only costs margin there. The model reads the
# earliest clock-to-output of host_rdata up to 52 ps early at the slow corner and the rest within
# 16 ps, so 60 ps passes them and still stops a model of the wrong corner.
set optimistic_limit 0.010
set pessimistic_limit 0.060
set capacitance_limit 0.0005

# clocks, uncertainty, case analysis, drivers, loads and exceptions of the functional SDC, then its
# derating. The reset inputs' set_max_delay -ignore_clock_latency is left out: the model counts their
# recovery from the clock pin, as any Liberty check is, so both sides time it that way.
set sdc_lines [split [read_text $views/frn_func.sdc] \n]
set clock_lines [lsearch -all -inline -regexp $sdc_lines {^(create_clock|set_clock_uncertainty|set_case_analysis)\s}]
set load_lines [lsearch -all -inline -regexp $sdc_lines {^set_load\s}]
set driver_lines [lsearch -all -inline -regexp $sdc_lines {^set_driving_cell\s}]
set derate_lines [lsearch -all -inline -regexp $sdc_lines {^set_timing_derate\s}]
set exception_lines [lsearch -all -inline -regexp $sdc_lines {^set_(false_path|min_delay|multicycle_path)\s}]

# Each port is timed from the clocks that its arcs in the model name; a port without arcs, from the clock
# of its interface.
proc model_clocks {library} {
    set starts [regexp -all -inline -indices {\n    pin\("[^"]+"\)} $library]
    lappend starts [list [string length $library] 0]
    set clocks {}
    for {set i 0} {$i < [llength $starts] - 1} {incr i} {
        set text [string range $library [lindex $starts $i 0] [lindex $starts $i+1 0]]
        regexp {pin\("([^"]+)"\)} $text -> name
        set related [lsort -unique [lmap {-> clock} [regexp -all -inline {related_pin : "([^"]+)"} $text] { set clock }]]
        dict set clocks $name [lsearch -all -inline -not -exact $related $name]
    }
    return $clocks
}
set port_clocks [model_clocks [read_text $views/frn_$corner.lib]]

proc port_clocks {name} {
    if {[dict exists $::port_clocks $name] && [llength [dict get $::port_clocks $name]]} { return [dict get $::port_clocks $name] }
    expr {[string match apb_* $name] ? "apb_pclk" : "clk"}
}

proc boundary_constraints {} {
    # A port whose arcs name both clocks is timed from both, and the timer then warns that their periods
    # have no common multiple.
    suppress_message STA 1010
    foreach line $::clock_lines { eval $line }
    set_propagated_clock [all_clocks]
    set ::clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
    set ::clock_names [lmap port $::clock_ports { get_full_name $port }]
    set ::data_inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $::clock_names} { lappend ::data_inputs $port }
    }
    foreach port $::data_inputs {
        foreach clock [port_clocks [get_full_name $port]] { set_input_delay 0 -clock $clock -add_delay $port }
    }
    foreach port [all_outputs] {
        foreach clock [port_clocks [get_full_name $port]] { set_output_delay 0 -clock $clock -add_delay $port }
    }
    # Loads are set once, before the first arrival: the timer keeps each net's reduced parasitics,
    # which a later set_load does not reach.
    foreach line [concat $::load_lines $::exception_lines] { eval $line }
}

# The edge condition comes first, since a driving cell once set is kept.
proc set_condition {condition} {
    if {$condition eq "edges"} {
        set_input_transition $::data_slew $::data_inputs
        set_input_transition $::clock_slew $::clock_ports
    } else {
        foreach line $::driver_lines { eval $line }
    }
}

# {key value} of the port slacks under one condition. A port's own slack is the worst of the paths that
# start or end there, since every port is timed at once from the same edge. The timer gives an untimed
# port a slack of 0 or of its infinity, so those are asked again by path.
proc port_figures {condition} {
    set figures {}
    foreach {ports checks} [list $::data_inputs {setup max hold min} [all_outputs] {late max early min}] {
        foreach port $ports {
            foreach {check side} $checks {
                foreach edge {rise fall} {
                    set slack [get_property $port slack_${side}_$edge]
                    if {$slack == 0 || abs($slack) > 1e6} {
                        set way [expr {$check in {setup hold} ? "from" : "to"}]
                        set paths [find_timing_paths -${edge}_$way $port -path_delay $side]
                        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
                    }
                    dict set figures [list $condition ${check}_$edge [get_full_name $port]] $slack
                }
            }
        }
    }
    return $figures
}

proc port_capacitance {port} {
    set scene [lindex [sta::scenes] 0]
    set net [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName]]
    expr {[$net capacitance $scene max] * 1e12}
}

# A Liberty table of one variable at x, by linear interpolation and extrapolation as sta does.
proc table_at {indices values x} {
    if {[llength $values] == 1} { return [lindex $values 0] }
    set last [expr {[llength $indices] - 1}]
    set i 1
    while {$i < $last && $x > [lindex $indices $i]} { incr i }
    set x0 [lindex $indices $i-1]
    set x1 [lindex $indices $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# {timing_type {edge {template values}}} of the clock pin's own groups in the model
proc clock_pin_groups {library clock} {
    set start [string first "pin(\"$clock\") \{" $library]
    set end [string first "\n    pin(" $library $start+1]
    set text [string range $library $start $end]
    set groups {}
    foreach group [regexp -all -inline -indices {timing\(\) \{} $text] {
        set body [string range $text [lindex $group 0] [string first "\n      \}" $text [lindex $group 0]]]
        if {![regexp {timing_type : (\w+);} $body -> type]} continue
        foreach edge {rise_constraint fall_constraint cell_rise cell_fall} {
            set pattern [string map [list @ $edge] {@\((\w+)\) \{\s*values\("([^"]*)"\)}]
            if {[regexp $pattern $body -> template values]} {
                dict set groups $type $edge [list $template [split $values ,]]
            }
        }
    }
    return $groups
}

proc template_index {library template} {
    if {$template eq "scalar"} { return {} }
    regexp [string map [list @ $template] {lu_table_template\(@\) \{[^\}]*index_1\("([^"]*)"\)}] $library -> index
    split $index ,
}

proc write_figures {path figures} {
    set channel [open $path w]
    dict for {key value} $figures { puts $channel [join [concat $key $value] \t] }
    close $channel
}

set corners $short_corner
source [file dirname [info script]]/../flow/setup.tcl

if {$part eq "model"} {
    read_lef $views/frn.lef
    read_liberty $views/frn_$corner.lib

    # the model alone inside a top with the netlist's ports
    set ports [netlist_ports $views/frn.v $top]
    set boundary [open $work/boundary.v w]
    puts $boundary "module frn_boundary ([join [lmap port $ports { lindex $port 0 }] {, }]);"
    foreach port $ports {
        lassign $port name direction range
        puts $boundary "  $direction [string trim "$range $name"];"
    }
    puts $boundary "  $top u_$top ([join [lmap port $ports { set name [lindex $port 0]; string cat . $name ( $name ) }] {, }]);"
    puts $boundary "endmodule"
    close $boundary
    read_verilog $work/boundary.v
    link_design frn_boundary
    boundary_constraints
    foreach line $derate_lines { eval $line }

    set figures {}
    foreach condition {edges constraints} {
        set_condition $condition
        set figures [dict merge $figures [port_figures $condition]]
    }
    foreach port [concat $data_inputs $clock_ports [all_outputs]] {
        dict set figures [list constraints capacitance [get_full_name $port]] [port_capacitance $port]
    }

    # insertion delay and period, which only the model's text gives
    set library [read_text $views/frn_$corner.lib]
    foreach clock $clock_names {
        set groups [clock_pin_groups $library $clock]
        foreach {type name} {min_clock_tree_path latency_min max_clock_tree_path latency_max} {
            if {![dict exists $groups $type cell_rise]} continue
            lassign [dict get $groups $type cell_rise] template table
            set index [template_index $library $template]
            dict set figures [list edges $name $clock] [table_at $index $table $clock_slew]
            dict set figures [list sharp $name $clock] [table_at $index $table 0.0]
        }
        if {[dict exists $groups minimum_period rise_constraint]} {
            dict set figures [list constraints period $clock] [lindex [dict get $groups minimum_period rise_constraint] 1 0]
        }
    }
    write_figures $work/model_$corner.tsv $figures
    puts "ok model $corner: [dict size $figures] figures at the model's boundary"
    finish
}

# flat timing of the layout with the corner's parasitics
read_def $build/final.def
set divider [lindex [exec grep -m1 {^\*DIVIDER} $views/frn_$corner.spef] 1]
sta::set_path_divider $divider
read_spef $views/frn_$corner.spef
sta::set_path_divider /

# Every driver that the SPEF leaves out must drive a net without wires in the layout (an unread input,
# an open SRAM output) or no net at all (a spare cell's output), or else the SPEF is of another layout.
set block [ord::get_db_block]
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set routed_open {}
set unannotated 0
set unconnected 0
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr unannotated
    set bterm [$block findBTerm $name]
    set iterm [expr {$bterm eq "NULL" ? [$block findITerm $name] : "NULL"}]
    if {$bterm eq "NULL" && $iterm eq "NULL"} { lappend routed_open $name; continue }
    set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [$iterm getNet]}]
    if {$net eq "NULL"} {
        if {$iterm eq "NULL"} { lappend routed_open $name } else { incr unconnected }
        continue
    }
    if {[$net getWire] ne "NULL"} { lappend routed_open $name }
}
if {[llength $routed_open]} {
    fail "$corner: frn_$corner.spef leaves out [llength $routed_open] routed drivers, such as [lrange $routed_open 0 4]"
    finish
}
puts "ok parasitics $corner: every routed net of the layout is in frn_$corner.spef ($unannotated drivers of unrouted nets are not, $unconnected of them outputs on no net)"

boundary_constraints

# Insertion delays are taken before derating, since the model holds them underated as delays.
set figures {}
foreach condition {sharp edges} {
    set_input_transition [expr {$condition eq "sharp" ? 0.0 : $clock_slew}] $clock_ports
    foreach clock $clock_names {
        sta::with_output_to_variable text [list report_clock_latency -clock $clock -digits 5]
        if {[regexp -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} $text -> low high]} {
            dict set figures [list $condition latency_min $clock] $low
            dict set figures [list $condition latency_max $clock] $high
        }
    }
}
foreach line $derate_lines { eval $line }
foreach condition {edges constraints} {
    set_condition $condition
    set figures [dict merge $figures [port_figures $condition]]
}
foreach port [concat $data_inputs $clock_ports [all_outputs]] {
    dict set figures [list constraints capacitance [get_full_name $port]] [port_capacitance $port]
}
sta::with_output_to_variable text { report_clock_min_period }
foreach {-> clock period} [regexp -all -inline -line {^(\S+) period_min = (\S+)} $text] {
    dict set figures [list constraints period $clock] $period
}
write_figures $work/layout_$corner.tsv $figures

# comparison
if {![file exists $work/model_$corner.tsv]} {
    fail "$corner: no figures of the model; run this check with VIEW_CHECK=model first"
    finish
}
set model {}
foreach line [split [string trim [read_text $work/model_$corner.tsv]] \n] {
    lassign [split $line \t] condition check name value
    dict set model [list $condition $check $name] $value
}
set compared 0
set worst {}
foreach key [lsort -unique [concat [dict keys $figures] [dict keys $model]]] {
    lassign $key condition check name
    set flat [expr {[dict exists $figures $key] ? [dict get $figures $key] : "none"}]
    set modeled [expr {[dict exists $model $key] ? [dict get $model $key] : "none"}]
    if {$flat eq "none" || $modeled eq "none"} {
        if {$flat ne $modeled} { fail "$corner $condition $check $name: model $modeled, layout $flat" }
        continue
    }
    incr compared
    # positive where the model is optimistic
    switch -glob $check {
        capacitance { set difference [expr {$modeled - $flat}]; set low -$capacitance_limit; set high $capacitance_limit }
        period { set difference [expr {$flat - $modeled}]; set low -$pessimistic_limit; set high $optimistic_limit }
        latency_* { set difference [expr {$modeled - $flat}]; set low -$optimistic_limit; set high $optimistic_limit }
        default { set difference [expr {$modeled - $flat}]; set low -$pessimistic_limit; set high $optimistic_limit }
    }
    set group [regsub {_(rise|fall|min|max)$} $check {}]
    foreach {bound test} [list low [expr {$difference < 0}] high [expr {$difference > 0}]] {
        if {$test && (![dict exists $worst $group $bound] || abs($difference) > abs([lindex [dict get $worst $group $bound] 0]))} {
            dict set worst $group $bound [list $difference $condition $check $name $modeled $flat]
        }
    }
    if {$difference > $high || $difference < $low} {
        fail [format "%s %s %s %s: model %.4f, layout %.4f, %+.4f against %+.4f to %+.4f" \
            $corner $condition $check $name $modeled $flat $difference $low $high]
    }
}
dict for {group bounds} $worst {
    set text {}
    foreach bound {high low} {
        if {![dict exists $bounds $bound]} continue
        lassign [dict get $bounds $bound] difference condition check name
        lappend text [format "%+.4f (%s %s %s)" $difference $condition $check $name]
    }
    puts "ok $corner $group: model less layout [join $text {, }]"
}
puts "check_views: $corner compared $compared figures"
finish
