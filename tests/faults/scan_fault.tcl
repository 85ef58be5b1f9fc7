# Deliberate fault: a scan chain cut, or two neighbours in a chain swapped, in a copy of a netlist

lassign $argv fault input output
set stream [open $input]
set text [read $stream]
close $stream

# scan flip-flops: name, Q net, SCD net and where the SCD net stands in the text
set flops {}
set by_output {}
foreach {whole} [regexp -all -inline -indices {\n\s*sg13g2_sdfrbp\w*\s+[^\n(]+\([^;]*\);} $text] {
    lassign $whole first last
    set cell [string range $text $first $last]
    if {![regexp {\.Q\(([^()]*)\)} $cell -> q] || ![regexp -indices {\.SCD\(([^()]*)\)} $cell -> scd]} continue
    lassign $scd from to
    # an escaped name keeps its closing space
    set source [string range $cell $from $to]
    lappend flops [list [string trim $q] $source [expr {$first + $from}] [expr {$first + $to}]]
    dict set by_output [string trim $q] [expr {[llength $flops] - 1}]
}
if {![llength $flops]} { puts stderr "no scan flip-flops in $input"; exit 1 }

# the first flip-flop fed directly by another one, and that one
set pair {}
foreach entry $flops {
    set source [string trim [lindex $entry 1]]
    if {[dict exists $by_output $source]} {
        set pair [list [lindex $flops [dict get $by_output $source]] $entry]
        break
    }
}
if {![llength $pair]} { puts stderr "no two neighbours in a chain in $input"; exit 1 }
lassign $pair upstream downstream

switch $fault {
    cut {
        lassign $downstream q source from to
        set text [string replace $text $from $to "1'b0"]
        puts "scan fault: scan input of the flip-flop driving $q tied low (was $source)"
    }
    swap {
        # The first of the two then loops on itself, and the chain is one flip-flop short.
        lassign $upstream up_q up_source up_from up_to
        lassign $downstream down_q down_source down_from down_to
        # replace the later one first, so the earlier indices stay valid
        set edits [lsort -integer -decreasing -index 0 [list \
            [list $up_from $up_to $down_source] [list $down_from $down_to $up_source]]]
        foreach edit $edits { set text [string replace $text {*}$edit] }
        puts "scan fault: the flip-flops driving $up_q and $down_q trade scan inputs"
    }
    default { puts stderr "unknown fault $fault"; exit 1 }
}

set stream [open $output w]
puts -nonewline $stream $text
close $stream
