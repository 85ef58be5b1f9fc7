# Floorplan of frn: outline, SRAM column, keep-out, rows and pins

source [file dirname [info script]]/setup.tcl

read_verilog $build/synth.v
link_design frn
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# Cell area as the outline counts it: every flip-flop at the area of its scan twin, which
# replaces it before placement.
set libs [[ord::get_db] getLibs]
proc master_area {name} {
    foreach lib $::libs {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}] }
    }
    error "no master $name"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $name]}]
    } elseif {[dict exists $scan_flop_map $name]} {
        set cell_area [expr {$cell_area + [master_area [dict get $scan_flop_map $name]]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $name]}]
    }
}

# outline, frozen; the computed core shows how far the netlist has moved from it
set site_width 0.48
set row_height 3.78
set computed_width [expr {ceil(sqrt(($cell_area + $macro_area) / $utilization / $aspect_ratio) / $site_width) * $site_width}]
set computed_height [expr {ceil($aspect_ratio * $computed_width / $row_height) * $row_height}]
set core_llx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_lly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
if {abs($core_urx + $core_llx - $die_width) > 1e-6 || abs($core_ury + $core_lly - $die_height) > 1e-6} {
    error "floorplan: core $core_width x $core_height with its margin does not fill the die $die_width x $die_height"
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch $track_pitch_x -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

puts [format "floorplan: cells %.0f um2 (scan flip-flops), macros %.0f um2, core %.0f um2" $cell_area $macro_area [expr {$core_width * $core_height}]]
puts [format "floorplan: utilization %.1f %% against %.0f %%, core %.2f x %.2f um, die %.2f x %.2f um" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $utilization}] \
    $core_width $core_height $die_width $die_height]
puts [format "floorplan: the netlist alone would give a core of %.2f x %.2f um" $computed_width $computed_height]

# keep-out at the north-east corner, same shape as the die
set keepout_width [expr {sqrt($keepout_share) * $die_width}]
set keepout_height [expr {sqrt($keepout_share) * $die_height}]
set keepout_llx [expr {$core_llx + floor(($die_width - $keepout_width - $core_llx) / $site_width) * $site_width}]
set keepout_lly [expr {$core_lly + floor(($die_height - $keepout_height - $core_lly) / $row_height) * $row_height}]
puts [format "floorplan: keep-out %.2f x %.2f um from (%.2f %.2f), %.2f %% of the die" \
    [expr {$die_width - $keepout_llx}] [expr {$die_height - $keepout_lly}] $keepout_llx $keepout_lly \
    [expr {100 * ($die_width - $keepout_llx) * ($die_height - $keepout_lly) / ($die_width * $die_height)}]]

# macros by master and instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "^$pattern" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] instances of $master match $pattern" }
    return [lindex $found 0]
}
set macros {}
dict for {role spec} $macro_names {
    dict set macros $role [find_macro {*}$spec]
}

# SRAM column, flush with the east core edge
proc snap_up {value origin step} { expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step} }
set sram_width [microns [[[dict get $macros child0] getMaster] getWidth]]
set sram_height [microns [[[dict get $macros child0] getMaster] getHeight]]
set column_x [expr {$core_urx - $sram_width}]
set y [expr {$core_lly + $south_strip}]
set macro_boxes {}
foreach {role orientation gap} $column {
    set y [snap_up [expr {$y + $gap}] $core_lly $row_height]
    set inst [dict get $macros $role]
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orientation -exact
    dict set macro_boxes $role [list $column_x $y [expr {$column_x + $sram_width}] [expr {$y + $sram_height}]]
    set y [expr {$y + $sram_height}]
}

# exponent banks above the uplink buffer: side by side with their pins down towards it, or stacked
# at the column's west edge, turned so that their pin edges face west towards the logic
set bank_width [microns [[[dict get $macros bank0] getMaster] getWidth]]
set bank_height [microns [[[dict get $macros bank0] getMaster] getHeight]]
set bank_y [snap_up [expr {$y + $bank_channel}] $core_lly $row_height]
switch $bank_arrangement {
    row {
        set bank_orientation R0
        set bank1_x [expr {$core_urx - $bank_width}]
        set bank0_x [expr {$bank1_x - $bank_gap - $bank_width}]
        set bank0_y $bank_y
        set bank1_y $bank_y
    }
    stack {
        # turned a quarter, each bank stands bank_height wide and bank_width tall
        set bank_orientation R270
        lassign [list $bank_height $bank_width] bank_width bank_height
        set bank0_x $column_x
        set bank1_x $column_x
        set bank0_y $bank_y
        set bank1_y [snap_up [expr {$bank_y + $bank_height + $bank_gap}] $core_lly $row_height]
    }
    default { error "floorplan: bank_arrangement is row or stack, not $bank_arrangement" }
}
foreach bank {bank0 bank1} {
    set bank_x [set ${bank}_x]
    set bank_y [set ${bank}_y]
    place_macro -macro_name [[dict get $macros $bank] getName] -location [list $bank_x $bank_y] \
        -orientation $bank_orientation -exact
    set box [[dict get $macros $bank] getBBox]
    if {abs([microns [$box xMin]] - $bank_x) > 1e-6 || abs([microns [$box yMin]] - $bank_y) > 1e-6 ||
            abs([microns [$box dx]] - $bank_width) > 1e-6 || abs([microns [$box dy]] - $bank_height) > 1e-6} {
        error "floorplan: $bank stands at ([microns [$box xMin]] [microns [$box yMin]]), not at ($bank_x $bank_y)"
    }
    dict set macro_boxes $bank [list $bank_x $bank_y [expr {$bank_x + $bank_width}] [expr {$bank_y + $bank_height}]]
    if {$bank_x + $bank_width > $keepout_llx && $bank_y + $bank_height > $keepout_lly} {
        error [format "floorplan: %s reaches (%.2f %.2f), inside the keep-out from (%.2f %.2f)" \
            $bank [expr {$bank_x + $bank_width}] [expr {$bank_y + $bank_height}] $keepout_llx $keepout_lly]
    }
    if {$bank_y + $bank_height > $core_ury} { error "floorplan: $bank reaches above the core" }
}
foreach inst [dict values $macros] { $inst setPlacementStatus FIRM }
dict for {role box} $macro_boxes { puts [format "floorplan: %-7s %8.2f %8.2f %8.2f %8.2f" $role {*}$box] }

# rows: none under the macros, none in the keep-out
# The single-port SRAMs' N-well reaches their side edges. Rows that stop 2 um short left 1.76 um of
# P-well between it and the cells' N-well, under the 1.8 um of rule NW.b1, so they stop 4 um short.
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width 20.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [dbu [expr {$keepout_lly - $keepout_row_margin}]] || [$box xMax] <= [dbu [expr {$keepout_llx - $keepout_row_margin}]]} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    set site [$row getSite]
    set sites [expr {([dbu [expr {$keepout_llx - $keepout_row_margin}]] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites $spacing
    }
}

# keep-out: no cells and no wires below TopMetal1
set keepout [list [dbu $keepout_llx] [dbu $keepout_lly] [dbu $die_width] [dbu $die_height]]
odb::dbBlockage_create $block {*}$keepout
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# pins
proc port_bits {patterns} {
    set found {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> -> index]} {
                lappend bits [list [expr {$index eq "" ? 0 : $index}] $name]
            }
        }
        if {![llength $bits]} { error "pins: no port matches $pattern" }
        foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
    }
    return $found
}
proc spread_pins {edge names from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    set index 0
    foreach name $names {
        switch $edge {
            west {
                # alternate layers along the whole edge, so that each layer's pins stand twice the
                # step apart, across band boundaries too
                set layer [lindex $::west_pin_layers [expr {$::west_pin_index % [llength $::west_pin_layers]}]]
                incr ::west_pin_index
                place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary
            }
            east { place_pin -pin_name $name -layer $::pin_layer_vertical_edge -location [list $::die_width $position] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $::pin_layer_horizontal_edge -location [list $position 0] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer $::pin_layer_horizontal_edge -location [list $position $::die_height] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
        incr index
    }
}

# west: one band per component, lane control with clk and rst_n in the middle, retry at the top
set control_low [port_bits {tgt_valid tgt_ready tgt_pid lane_valid}]
set control_high [port_bits {lane_last lane_ready}]
set west_groups [list \
    lane_ax [port_bits lane_ax] \
    lane_ay [port_bits lane_ay] \
    control [concat $control_low [port_bits {clk rst_n}] $control_high] \
    lane_az [port_bits lane_az] \
    lane_pot [port_bits lane_pot] \
    retry [port_bits {retry_valid retry_ready retry_pid retry_exp}]]
set west_count 0
foreach band $west_bands { incr west_count [llength [dict get $west_groups $band]] }
set west_step [expr {$core_height / $west_count}]
set west_pin_index 0
set y $core_lly
foreach band $west_bands {
    set names [dict get $west_groups $band]
    set top [expr {$y + $west_step * [llength $names]}]
    spread_pins west $names $y $top
    set y $top
}
# the closest pair of west pins on each layer, as placed
set west_centres {}
foreach band $west_bands {
    foreach name [dict get $west_groups $band] {
        foreach pin [[$block findBTerm $name] getBPins] {
            foreach shape [$pin getBoxes] {
                dict lappend west_centres [[$shape getTechLayer] getName] [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
    }
}
set west_closest {}
dict for {layer centres} $west_centres {
    set centres [lsort -integer $centres]
    set closest ""
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
        if {$closest eq "" || $high - $low < $closest} { set closest [expr {$high - $low}] }
    }
    lappend west_closest [format "%d on %s at least %.2f um apart" [llength $centres] $layer \
        [expr {$closest eq "" ? 0.0 : [microns $closest]}]]
}
puts [format "floorplan: %d west pins every %.2f um, %s" $west_count $west_step [join $west_closest {, }]]

# south: child links under the SRAM column
spread_pins south [port_bits {child0_valid child0_data child0_credit child1_valid child1_data child1_credit \
    child2_valid child2_data child2_credit}] $column_x $core_urx

# east: uplink beside channel C, host port beside the banks
set uplink_box [dict get $macro_boxes uplink]
set local_box [dict get $macro_boxes local]
spread_pins east [port_bits {up_valid up_data up_credit}] [lindex $local_box 3] [lindex $uplink_box 3]
# (up to the top of bank0)
set host_top [lindex [dict get $macro_boxes bank0] 3]
spread_pins east [port_bits {host_valid host_ready host_we host_addr host_wdata host_rvalid host_rdata}] \
    [lindex $uplink_box 3] $host_top

# north: test ports and APB, west of the keep-out
set north_names [port_bits {test_mode test_se test_si test_so apb_psel apb_penable apb_pwrite apb_paddr \
    apb_pclk apb_presetn apb_pwdata apb_prdata apb_pready apb_pslverr}]
spread_pins north $north_names $core_llx [expr {$keepout_llx - 20.0}]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pins: [$bterm getName] has no place" }
}

source [file dirname [info script]]/scan_swap.tcl
source [file dirname [info script]]/pdn.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
