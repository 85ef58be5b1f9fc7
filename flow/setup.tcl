# Libraries, corners and wire models for every layout stage

# real path: some reports are not written through a symbolic link
set build [file normalize $::env(FLOW_BUILD)]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source [file dirname [info script]]/settings.tcl
# a derived level's own settings override the base's
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} { source $::env(FLOW_LEVEL_SETTINGS) }
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_2p.lef
read_lef $sram_views/lef/$sram_1p.lef

# Placement is timed at the slow corner alone. From the clock tree on, a stage sets corners to
# {slow fast} before it sources this file, so that repair sees hold at the fast corner too.
if {![info exists corners]} { set corners slow }
proc corner_libraries {corner} {
    global platform sram_views sram_2p sram_1p
    set cell [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    list $platform/lib/sg13g2_stdcell_$cell.lib $sram_views/lib/${sram_2p}_$sram.lib $sram_views/lib/${sram_1p}_$sram.lib
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [corner_libraries $corner] { read_liberty -corner $corner $library }
    }
} else {
    foreach library [corner_libraries $corners] { read_liberty $library }
}

# Extraction rules. The kit's rules are nominal, and sign-off times the slow corner with their
# capacitance times 1.12 (the fast corner with 0.88). The flow extracts once for both corners, from
# a run-time copy of the rules with every capacitance scaled by extraction_scale, so that setup
# repair sees what sign-off sees. Hold at the fast corner then reads a few picoseconds better than
# sign-off's; hold_margin covers that.
proc scaled_extraction_rules {source target scale} {
    set channel [open $source]
    set lines {}
    set resistance 0
    set scaled 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*Metal\s+\d+\s+(\S+)} $line -> kind]} { set resistance [expr {$kind eq "RESOVER"}] }
        # a pattern line: distance, coupling and fringe capacitance, resistance
        set fields [regexp -all -inline {\S+} $line]
        if {!$resistance && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]
                && [string is double -strict [lindex $fields 3]]} {
            lassign $fields distance coupling fringe wire_resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $wire_resistance]
            incr scaled
        }
        lappend lines $line
    }
    close $channel
    if {!$scaled} { error "extraction rules: no capacitance pattern found in $source" }
    set channel [open $target w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}
set kit_extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_rules $build/extraction_rules_x$extraction_scale.rules
scaled_extraction_rules $kit_extraction_rules $extraction_rules $extraction_scale
