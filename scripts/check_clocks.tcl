# Clock insertion delay, skew and clock-path slew of the final netlist, one mode at one corner

set netlist $::env(CLOCK_NETLIST)
set spef $::env(CLOCK_SPEF)
set sdc_files $::env(CLOCK_SDC)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set label "$mode $corner"
set failures 0

proc fail {text} { puts "FAIL $text"; incr ::failures }
proc stop {text} { puts "FAIL clocks: $text"; exit 1 }

# libraries of the corner; the SRAMs' fast view is characterized at -55 C
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
set process [join [lrange [split $corner _] 0 1] _]
set libs [list $cell_lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    set found [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${process}_*.lib]
    if {[llength $found] != 1} { stop "no single $process view of $macro" }
    lappend libs {*}$found
}
foreach file [list {*}$libs $netlist $spef {*}$sdc_files] {
    if {![file readable $file]} { stop "$label: cannot read $file" }
}

foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design frn
read_spef $spef

# The SDC's clock-path slew limits are noted as it sets them.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    if {"-clock_path" in $args} {
        lassign $words limit clocks
        foreach clock [get_clocks $clocks] {
            set name [get_name $clock]
            if {![dict exists $::clock_slew_limits $name] || $limit < [dict get $::clock_slew_limits $name]} {
                dict set ::clock_slew_limits $name $limit
            }
        }
    }
    sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
foreach file $sdc_files { source $file }

# insertion delay and skew: the late arrival of each rising clock edge at the registers, and
# apart from them at the SRAMs
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set memories {}
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { fail "clocks: $label $name no arrival at [get_full_name $pin]"; continue }
        if {[get_property [$pin instance] is_memory]} {
            lappend memories $arrival
        } else {
            lappend arrivals [list $arrival [get_full_name $pin]]
        }
    }
    if {![llength $arrivals]} { fail "clocks: $label $name reaches no register"; continue }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first_pin
    lassign [lindex $arrivals end] latest last_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
    puts [format "clocks: %s %s %d register clock pins, insertion delay min %.3f mean %.3f max %.3f ns, skew %.3f ns (%s to %s)" \
        $label $name [llength $arrivals] $earliest $mean $latest [expr {$latest - $earliest}] $first_pin $last_pin]
    if {[llength $memories]} {
        puts [format "clocks: %s %s %d SRAM clock pins, insertion delay min %.3f max %.3f ns" \
            $label $name [llength $memories] [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
    }
}

# slew at every pin of the clock network: buffers, gates, muxes and the sinks' clock pins
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock]} { lappend tree_pins $pin }
}
set worst 0.0
set worst_pin ""
set over {}
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { fail "clocks: $label no slew at [get_full_name $pin]"; continue }
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    set limit ""
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $clock_slew_limits $name] && ($limit eq "" || [dict get $clock_slew_limits $name] < $limit)} {
            set limit [dict get $clock_slew_limits $name]
        }
    }
    if {$limit ne "" && $slew > $limit} { lappend over [list $slew $limit [get_full_name $pin]] }
}
puts [format "clocks: %s %d clock network pins, worst slew %.3f ns at %s" $label [llength $tree_pins] $worst $worst_pin]
if {![dict size $clock_slew_limits]} {
    puts "clocks: $label the SDC sets no set_max_transition -clock_path, so clock slew is not judged"
} elseif {[llength $over]} {
    set over [lsort -real -decreasing -index 0 $over]
    set worst_over [lmap entry [lrange $over 0 2] { format "%.3f ns (limit %s) at %s" {*}$entry }]
    fail "clocks: $label [llength $over] clock network pins over the clock-path slew limit, worst [join $worst_over {, }]"
} else {
    puts "ok   clocks: $label every clock network pin within the clock-path slew limit ($clock_slew_limits ns)"
}

puts "check_clocks: $label, $failures failures"
if {$failures} { exit 1 }
