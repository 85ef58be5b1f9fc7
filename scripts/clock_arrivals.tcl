# Clock arrival at every register, latch, clock gate and SRAM clock pin, one layout at one corner

set netlist $::env(ARRIVAL_NETLIST)
set spef $::env(ARRIVAL_SPEF)
set sdc_files $::env(ARRIVAL_SDC)
set corner $::env(ARRIVAL_CORNER)
set out_path $::env(ARRIVAL_OUT)

proc stop {text} { puts "FAIL clock wires: $text"; exit 1 }

# libraries of the corner; the SRAMs' fast view is characterized at -55 C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set process [join [lrange [split $corner _] 0 1] _]
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    set found [glob -nocomplain $kit/sg13g2_sram/lib/${macro}_${process}_*.lib]
    if {[llength $found] != 1} { stop "no single $process view of $macro" }
    lappend libs {*}$found
}
foreach file [list {*}$libs $netlist $spef {*}$sdc_files] {
    if {![file readable $file]} { stop "$corner: cannot read $file" }
}

foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design frn
read_spef $spef
set ::clock_tree_built 1
foreach file $sdc_files { source $file }

# clock pins: registers, latches and SRAMs, then the clock gates
set sinks [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
    lappend sinks {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
if {[llength $sinks] < 2} { stop "$corner: no clock pins found in $netlist" }

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { stop "no clock arrival at [get_full_name $pin]" }
    return $value
}

set out [open $out_path.part w]
foreach pin $sinks {
    puts $out "sink [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] [arrival $pin]"
}

# Arrivals that the load of a new branch explains. Its capacitance is step2's wire of that leaf
# less step1's (SPEF totals) plus the new loads' pin capacitance. STA replaces the leaf's parasitics
# by the capacitance of set_load, so the load explains the arrival with step1's capacitance plus
# the added one, less that with step1's capacitance alone, both as lumped loads.
if {[info exists ::env(ARRIVAL_CLASSES)] && $::env(ARRIVAL_CLASSES) ne ""} {
    set added {}
    set channel [open $::env(ARRIVAL_CLASSES)]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        lassign [split $line " "] kind net inst pin master
        if {$kind ne "new"} continue
        set lib_pin [get_lib_pins -quiet */$master/$pin]
        if {[llength $lib_pin] != 1} { stop "$corner: no pin $pin of $master in the libraries" }
        dict lappend added $net [get_property $lib_pin capacitance]
    }

    # SPEF totals of the branch nets in pF. Sign-off writes each corner's capacitance scale into the
    # unit (*C_UNIT 1.12 PF at the slow corner).
    proc net_totals {path names} {
        if {[catch {open $path} channel]} { stop "cannot read $path" }
        set map {}
        set totals {}
        set scale ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)} $line -> value unit]} {
                set scale [expr {$value * ($unit eq "FF" ? 0.001 : 1.0)}]
            } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
                regsub -all {\\(.)} $name {\1} name
                if {$name in $names} { dict set map *$index $name }
            } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total]} {
                if {[dict exists $map $name]} { set name [dict get $map $name] }
                if {$name in $names} { dict set totals $name $total }
            }
        }
        close $channel
        if {$scale eq ""} { stop "no *C_UNIT in $path" }
        dict for {name total} $totals { dict set totals $name [expr {$total * $scale}] }
        foreach name $names {
            if {![dict exists $totals $name]} { stop "no *D_NET of $name in $path" }
        }
        return $totals
    }
    set names [dict keys $added]
    if {[llength $names]} {
        set before [net_totals $spef $names]
        set after [net_totals $::env(ARRIVAL_STEP2_SPEF) $names]
        set loads {}
        dict for {net pins} $added {
            set extra [expr {[dict get $after $net] - [dict get $before $net] + [tcl::mathop::+ {*}$pins]}]
            dict set loads $net [list [dict get $before $net] $extra]
            puts $out [format "load %s %.6f %.6f %.6f" $net [dict get $before $net] [dict get $after $net] $extra]
        }
        set lumped {}
        foreach step {0 1} {
            dict for {net load} $loads {
                lassign $load wire extra
                set_load [expr {$wire + $step * $extra}] [get_nets $net]
            }
            dict for {net load} $loads {
                foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
                    dict lappend lumped [get_full_name $pin] [arrival $pin]
                }
            }
        }
        dict for {pin pair} $lumped {
            lassign $pair alone loaded
            puts $out [format "explained %s %.6f" $pin [expr {$loaded - $alone}]]
        }
    }
}
close $out
file rename -force $out_path.part $out_path
puts "clock_arrivals: $corner, [llength $sinks] clock pins of $netlist written"
