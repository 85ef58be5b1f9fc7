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

# Wire values of a stage: the platform's, and where the level asks for them the technology LEF's cut
# resistances. The platform gives 2 ohms a Via1 to Via4 cut and the LEF, as sign-off reads it, 20, so
# via-heavy nets read too fast in the flow.
proc stage_wire_values {} {
    uplevel #0 [list source $::platform/setRC.tcl]
    if {!$::cut_resistances_from_lef} return
    set tech [ord::get_db_tech]
    set channel [open $::platform/lef/sg13g2_tech.lef]
    set layer ""
    set cut 0
    set count 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set cut 0; continue }
        if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1; continue }
        if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            incr count
        }
    }
    close $channel
    if {!$count} { error "wire values: no cut resistance in the technology LEF" }
}

# The SRAM inputs keep sram_hold_margin in hand where every other endpoint keeps hold_margin: the
# difference goes on the hold uncertainty of the SRAMs' clock pins, in the flow alone.
proc sram_hold_uncertainty {} {
    set extra [expr {$::sram_hold_margin - $::hold_margin}]
    if {$extra <= 0} return
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set clock_pins [get_pins -of_objects $macros -filter "is_clock"]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] $clock_pins
    puts "hold: [llength $clock_pins] SRAM clock pins keep [format %.3f $::sram_hold_margin] ns of hold in hand"
}
