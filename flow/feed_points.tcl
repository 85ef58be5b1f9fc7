# [power] feed points for signoff/frn.toml: the chip's TopMetal2 straps, assumed 150 um apart both ways,
# meet every other TopMetal1 strap of each net
# CHECK_DEF=DEF FEED_POINTS=OUT openroad -exit flow/feed_points.tcl

source [file dirname [info script]]/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_2p.lef
read_lef $sram_views/lef/$sram_1p.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set feed_pitch 150.0

set out [open $::env(FEED_POINTS) w]
puts $out "\[power\]"
puts $out "# feed points written by flow/feed_points.tcl from the placed design"
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_pin_layer} continue
            dict set straps [expr {([$wire xMin] + [$wire xMax]) / 2}] [list [$wire yMin] [$wire yMax]]
        }
    }
    set points {}
    set index 0
    foreach x [lsort -integer [dict keys $straps]] {
        if {[incr index] % 2 == 0} continue
        lassign [dict get $straps $x] low high
        for {set y [expr {$low / $dbu + $feed_pitch / 2}]} {$y < $high / $dbu} {set y [expr {$y + $feed_pitch}]} {
            lappend points [format {["%s", %.2f, %.2f]} $supply_pin_layer [expr {double($x) / $dbu}] $y]
        }
    }
    puts $out "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
close $out
