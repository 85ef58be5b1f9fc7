# First stages of the netlist that check-reset-cross lets resolve late
# tclsh tests/reset/late_flops.tcl NETLIST NAMES CELL_MODELS...

lassign $argv netlist names
set models [lrange $argv 2 end]

proc fail {text} {
    puts stderr "FAIL reset-cross: $text"
    exit 1
}

# Output pins of every cell and macro, from the kit's models
foreach file $models {
    set fh [open $file]
    while {[gets $fh line] >= 0} {
        if {[regexp {^\s*module\s+(\w+)} $line -> cell]} {
            set outputs($cell) {}
        } elseif {[regexp {^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;/]+);} $line -> list]} {
            foreach pin [split $list ,] { lappend outputs($cell) [string trim $pin] }
        }
    }
    close $fh
}

# Nets as written in a connection: escaped names lose their backslash and space
proc net_list {expression} {
    set nets {}
    foreach token [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?} $expression] {
        lappend nets [string trimleft $token \\]
    }
    return $nets
}

# Ports, cells and their pins, one statement at a time
proc read_statement {statement} {
    global port_of outputs cell_of pins_of driver
    if {[regexp {^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $statement -> high low port]} {
        if {$high eq ""} {
            set port_of($port) $port
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} { set port_of($port\[$bit\]) $port }
        }
    } elseif {[regexp {^\s*assign\s} $statement]} {
        fail "an assign statement in the netlist: $statement"
    } elseif {[regexp {^\s*(\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*)\)\s*;\s*$} $statement -> cell name body]
              && $cell ne "module"} {
        if {![info exists outputs($cell)]} {
            fail "no model of $cell"
        }
        set instance [string trimleft $name \\]
        set cell_of($instance) $cell
        set pins_of($instance) {}
        foreach {all pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            set nets [net_list $expression]
            if {$pin in $outputs($cell)} {
                foreach net $nets { set driver($net) [list $instance $pin] }
            } else {
                dict set pins_of($instance) $pin $nets
            }
        }
    }
}

set fh [open $netlist]
set statement ""
while {[gets $fh line] >= 0} {
    append statement $line " "
    if {[regexp {;\s*$} $line]} {
        read_statement $statement
        set statement ""
    }
}
close $fh
if {![array exists cell_of]} {
    fail "no cells read from $netlist"
}

# Clocks: a flip-flop or clock gate has CLK, a macro a clock for each port (A_CLK for the A_ pins)
proc clock_pin {instance pin} {
    global cell_of
    if {[string match RM_* $cell_of($instance)]} {
        return [string index $pin 0]_CLK
    }
    return CLK
}

proc clock_root {net} {
    global driver port_of cell_of pins_of
    for {set depth 0} {$depth < 100} {incr depth} {
        if {[info exists port_of($net)]} {
            return $net
        }
        if {![info exists driver($net)]} {
            return ""
        }
        lassign $driver($net) instance pin
        set inputs [dict keys $pins_of($instance)]
        if {[dict exists $pins_of($instance) CLK]} {
            set net [lindex [dict get $pins_of($instance) CLK] 0]
        } elseif {[llength $inputs] == 1} {
            set net [lindex [dict get $pins_of($instance) [lindex $inputs 0]] 0]
        } else {
            return ""
        }
    }
    return ""
}

proc sequential {instance} {
    global pins_of cell_of
    expr {[dict exists $pins_of($instance) CLK] || [string match RM_* $cell_of($instance)]}
}

# Where a net comes from: the clocks of the registers and macros in its cone, and the reset inputs.
# Scan and test inputs are constant in the functional mode.
proc sources {net} {
    global memo driver port_of pins_of
    if {[info exists memo($net)]} {
        return $memo($net)
    }
    set found {}
    if {[info exists port_of($net)]} {
        switch -glob -- $port_of($net) {
            rst_n - apb_presetn { lappend found reset:$port_of($net) }
            test_* {}
            apb_* { lappend found apb_pclk }
            default { lappend found clk }
        }
    } elseif {[info exists driver($net)]} {
        lassign $driver($net) instance pin
        if {[sequential $instance]} {
            set clock_net [lindex [dict get $pins_of($instance) [clock_pin $instance $pin]] 0]
            lappend found [clock_root $clock_net]
        } else {
            dict for {input nets} $pins_of($instance) {
                foreach source_net $nets { lappend found {*}[sources $source_net] }
            }
            set found [lsort -unique $found]
        }
    }
    set memo($net) $found
    return $found
}

# Every register, clock gate and macro input that samples the other clock or a reset input, and
# those that sample their own clock as well
set crossing {}
set own {}
foreach instance [array names cell_of] {
    if {![sequential $instance]} {
        continue
    }
    dict for {pin nets} $pins_of($instance) {
        # scan data counts for nothing, since test_se holds SCE low
        if {$pin in {RESET_B SET_B SCD} || [string match *CLK $pin]} {
            continue
        }
        set clock [clock_root [lindex [dict get $pins_of($instance) [clock_pin $instance $pin]] 0]]
        if {$clock ni {clk apb_pclk}} {
            fail "no clock port found for $instance/$pin"
        }
        foreach net $nets {
            foreach source [sources $net] {
                if {$source ne $clock} {
                    dict set crossing $instance "$pin from $source"
                } else {
                    dict set own $instance $pin
                }
            }
        }
    }
}

# The listed names, each found in the netlist, must hold every such register
foreach instance [array names cell_of] {
    regsub {\$.*$} $instance "" base
    regsub {(\[[0-9]+\])+$} $base "" base
    lappend instances_of($base) $instance
}
set late {}
foreach name $names {
    if {![info exists instances_of($name)]} {
        fail "$name is not in $netlist"
    }
    foreach instance $instances_of($name) {
        if {![dict exists $pins_of($instance) CLK] || ![dict exists $pins_of($instance) RESET_B]} {
            fail "$name matches $instance, which is no flip-flop with a reset"
        }
        lappend late $instance
    }
}

# A first stage must see no change from its own clock domain, which a skewed reset could bring
# into the window.
set wrong 0
foreach instance [lsort [dict keys $crossing]] {
    if {$instance ni $late} {
        puts stderr "FAIL reset-cross: $instance samples [dict get $crossing $instance] but is not listed as a first stage"
        incr wrong
    }
}
foreach instance [lsort $late] {
    if {[dict exists $own $instance]} {
        puts stderr "FAIL reset-cross: first stage $instance samples its own clock at [dict get $own $instance]"
        incr wrong
    }
}
if {$wrong > 0} {
    exit 1
}
foreach instance [lsort -unique $late] {
    puts $instance
}
