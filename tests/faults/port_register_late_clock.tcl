# Deliberate fault: the clock pin of one port register of a routed DEF moves behind a chain of delay
# cells, so that its clock arrives far later than the mean of the port registers
# tclsh tests/faults/port_register_late_clock.tcl INPUT.def OUTPUT.def INSTANCE [CELLS]

lassign $argv input output instance cells
if {$cells eq ""} { set cells 4 }
set delay_cell sg13g2_dlygate4sd3_1
set stream [open $input]
set text [read $stream]
close $stream

# DEF escapes the brackets of an instance name
set def_name [string map {[ \\[ ] \\]} $instance]
set pin "( $def_name CLK )"
if {[set first [string first $pin $text]] < 0} { puts stderr "no pin $pin in $input"; exit 1 }
if {[string first $pin $text [expr {$first + 1}]] >= 0} { puts stderr "pin $pin on more than one net in $input"; exit 1 }
set placed [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $def_name]
if {![regexp "\\n\\s*- $placed \\S+ \[^;\]*\\+ PLACED \\( (-?\\d+) (-?\\d+) \\) (\\w+) ;" $text -> x y orientation]} {
    puts stderr "no placed instance $instance in $input"
    exit 1
}

# the delay cells stand on the register and take its clock pin's place on the leaf net
set components {}
set nets {}
for {set index 1} {$index <= $cells} {incr index} {
    append components "\n    - port_fault_delay_$index $delay_cell + PLACED ( $x $y ) $orientation ;"
    set load [expr {$index < $cells ? "( port_fault_delay_[expr {$index + 1}] A )" : $pin}]
    append nets "\n    - port_fault_net_$index ( port_fault_delay_$index X ) $load ;"
}
set text [string replace $text $first [expr {$first + [string length $pin] - 1}] "( port_fault_delay_1 A )"]
foreach {section added} [list COMPONENTS $components NETS $nets] {
    if {![regexp -indices "\\n$section (\\d+) ;" $text -> count]} { puts stderr "no $section in $input"; exit 1 }
    set total [expr {[string range $text {*}$count] + $cells}]
    set text [string replace $text {*}$count $total]
    regexp -indices "\\n$section $total ;" $text line
    set end [lindex $line 1]
    set text "[string range $text 0 $end]$added[string range $text [expr {$end + 1}] end]"
}
puts "def fault: $instance/CLK behind $cells $delay_cell cells"

set stream [open $output w]
puts -nonewline $stream $text
close $stream
