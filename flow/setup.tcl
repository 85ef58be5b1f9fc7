# Libraries, corners and wire models for every layout stage

# real path: some reports are not written through a symbolic link
set build [file normalize $::env(FLOW_BUILD)]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source [file dirname [info script]]/settings.tcl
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

# extraction rules of the kit, as sign-off uses them
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
