# Pictures of the placed design and the density of the SRAM column's channels, or of the routed design
# FLOW_BUILD=DIR IMAGE_DIR=DIR [IMAGE_STAGE=final] QT_QPA_PLATFORM=offscreen openroad -exit flow/images.tcl

source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)
set images $::env(IMAGE_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_2p.lef
read_lef $sram_views/lef/$sram_1p.lef

# routed layout with the spare islands marked and numbered; only the GUI (started with -gui) can
# highlight and label
if {[info exists ::env(IMAGE_SPARES)]} {
    read_def $build/final.def
    foreach group {Nets/* Instances/Physical/*} { gui::set_display_controls $group visible false }
    select -type Inst -name spare_* -highlight 3
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set islands {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} { dict lappend islands $island [$inst getBBox] }
    }
    # numbers beside each island, on its west side near the east edge
    dict for {island boxes} $islands {
        set east [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] > 0.9 * [$die xMax]}]
        set x [expr {$east ? [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] : [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]}]
        set y [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
        add_label -position [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -anchor [expr {$east ? "bottom right" : "bottom left"}] -color yellow -size 14 $island
    }
    save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 1100 \
        $images/spares.png
    exit
}

# Nets that an ECO changed, highlighted alone over the area that their pins span or over IMAGE_AREA
# (um). Bracket and backslash in a name become single-character wildcards, since select takes a
# pattern.
if {[info exists ::env(IMAGE_NETS)]} {
    read_def $build/final.def
    gui::set_display_controls "Instances/Physical/*" visible false
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $::env(IMAGE_NETS)]
    set names [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    set area {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "images: no net $name" }
        select -type Net -name [string map {\\ ? [ ? ] ?} $name] -highlight 0
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[info exists ::env(IMAGE_AREA)]} {
        set area [list [lmap value $::env(IMAGE_AREA) { expr {round($value * $dbu)} }]]
    }
    gui::set_display_controls "Nets/*" visible false
    set margin [expr {20 * $dbu}]
    set left [expr {[tcl::mathfunc::min {*}[lmap box $area { lindex $box 0 }]] - $margin}]
    set bottom [expr {[tcl::mathfunc::min {*}[lmap box $area { lindex $box 1 }]] - $margin}]
    set right [expr {[tcl::mathfunc::max {*}[lmap box $area { lindex $box 2 }]] + $margin}]
    set top [expr {[tcl::mathfunc::max {*}[lmap box $area { lindex $box 3 }]] + $margin}]
    save_image -area [lmap value [list $left $bottom $right $top] { expr {double($value) / $dbu} }] -width 1100 \
        $images/eco_nets.png
    exit
}

# routed layout, in full and small for the README
if {[info exists ::env(IMAGE_STAGE)] && $::env(IMAGE_STAGE) eq "final"} {
    read_def $build/final.def
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -resolution 2.5 $images/routed.png
    save_image -resolution 6.0 $images/routed_small.png
    exit
}

read_def $build/placed.def

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# global route estimate
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -allow_congestion -congestion_report_file $build/congestion.rpt

# channels of the SRAM column: cell area over row area
proc macro_box {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$pattern" [$inst getName]]} {
            set box [$inst getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "no macro $pattern"
}
set core [$block getCoreArea]
set child0 [macro_box {u_fifo_child0[./]}]
set child1 [macro_box {u_fifo_child1[./]}]
set child2 [macro_box {u_fifo_child2[./]}]
set local [macro_box {u_fifo_local[./]}]
set uplink [macro_box {u_uplink[./]}]
set bank [macro_box {u_expo[./]u_bank0[./]}]
set left [lindex $child0 0]
set right [$core xMax]
set channels [list \
    "south strip" [list $left [$core yMin] $right [lindex $child0 1]] \
    "channel A" [list $left [lindex $child0 3] $right [lindex $child1 1]] \
    "channel B" [list $left [lindex $child2 3] $right [lindex $local 1]] \
    "channel C" [list $left [lindex $local 3] $right [lindex $uplink 1]] \
    "bank channel" [list $left [lindex $uplink 3] $right [lindex $bank 1]]]
set report [open $build/channels.rpt w]
puts $report [format "%-14s %10s %10s %12s %8s" channel height_um width_um cell_area_um2 density]
dict for {name box} $channels {
    lassign $box x1 y1 x2 y2
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        set dx [expr {min([$cell xMax], $x2) - max([$cell xMin], $x1)}]
        set dy [expr {min([$cell yMax], $y2) - max([$cell yMin], $y1)}]
        if {$dx > 0 && $dy > 0} { set area [expr {$area + double($dx) * $dy / $dbu / $dbu}] }
    }
    set box_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    puts $report [format "%-14s %10.1f %10.1f %12.0f %8.2f" $name [expr {double($y2 - $y1) / $dbu}] \
        [expr {double($x2 - $x1) / $dbu}] $area [expr {$box_area > 0 ? $area / $box_area : 0}]]
}
close $report

# density map: cell area over bin area in 10 um bins, macros grey, the keep-out dark red and the
# global router's overflowing cells white
proc write_png {file width height rows} {
    set raw ""
    foreach row $rows { append raw \x00 $row }
    set fh [open $file wb]
    puts -nonewline $fh "\x89PNG\r\n\x1a\n"
    foreach {kind data} [list IHDR [binary format IIccccc $width $height 8 2 0 0 0] IDAT [zlib compress $raw] IEND ""] {
        puts -nonewline $fh [binary format I [string length $data]]
        puts -nonewline $fh $kind$data
        puts -nonewline $fh [binary format I [zlib crc32 $kind$data]]
    }
    close $fh
}
set bin [expr {10 * $dbu}]
set columns [expr {int(ceil(double([[$block getDieArea] xMax]) / $bin))}]
set lines [expr {int(ceil(double([[$block getDieArea] yMax]) / $bin))}]
array set density {}
array set macro {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set is_macro [[$inst getMaster] isBlock]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= ([$box xMax] - 1) / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= ([$box yMax] - 1) / $bin} {incr j} {
            if {$is_macro} { set macro($i,$j) 1; continue }
            set dx [expr {min([$box xMax], ($i + 1) * $bin) - max([$box xMin], $i * $bin)}]
            set dy [expr {min([$box yMax], ($j + 1) * $bin) - max([$box yMin], $j * $bin)}]
            set density($i,$j) [expr {([info exists density($i,$j)] ? $density($i,$j) : 0) + double($dx) * $dy / $bin / $bin}]
        }
    }
}
array set overflow {}
set fh [open $build/congestion.rpt]
foreach line [split [read $fh] \n] {
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
        set overflow([expr {int($x * $dbu / $bin)}],[expr {int($y * $dbu / $bin)}]) 1
    }
}
close $fh
set keepout {}
foreach blockage [$block getBlockages] { set b [$blockage getBBox]; set keepout [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] }
set rows {}
for {set j [expr {$lines - 1}]} {$j >= 0} {incr j -1} {
    set row ""
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {($i + 0.5) * $bin}]
        set y [expr {($j + 0.5) * $bin}]
        if {[info exists overflow($i,$j)]} {
            append row [binary format ccc 255 255 255]
        } elseif {[info exists macro($i,$j)]} {
            append row [binary format ccc 110 110 110]
        } elseif {[llength $keepout] && $x > [lindex $keepout 0] && $y > [lindex $keepout 1]} {
            append row [binary format ccc 90 20 20]
        } else {
            set d [expr {[info exists density($i,$j)] ? min(1.0, $density($i,$j)) : 0.0}]
            append row [binary format ccc [expr {int(255 * $d)}] [expr {int(80 * (1 - abs(2 * $d - 1)))}] [expr {int(255 * (1 - $d))}]]
        }
    }
    lappend rows $row
}
write_png $images/density.png $columns $lines $rows

# layout picture
save_image -resolution 2.0 $images/placed.png
