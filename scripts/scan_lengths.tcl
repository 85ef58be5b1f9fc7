# Chain lengths from the flow's scan report, as plusargs of the scan bench

lassign $argv report netlist chains

proc fail {text} {
    puts stderr "FAIL scan: $text"
    exit 1
}

foreach file [list $report $netlist] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# the stitching step's lines, the last of each chain wins
set lengths {}
set stream [open $report]
while {[gets $stream line] >= 0} {
    if {[regexp {^scan: chain (\d+), (\d+) flip-flops} $line -> chain count]} {
        dict set lengths $chain $count
    }
}
close $stream

# scan flip-flops in the netlist
set stream [open $netlist]
set flops [regexp -all -line {^\s*sg13g2_sdfrbp\w*\s} [read $stream]]
close $stream

set total 0
set args {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} { fail "$report gives no length for chain $chain" }
    incr total [dict get $lengths $chain]
    lappend args "+length$chain=[dict get $lengths $chain]"
}
if {[dict size $lengths] != $chains} { fail "$report lists [dict size $lengths] chains, not $chains" }
if {$total != $flops} { fail "the chains hold $total flip-flops and the netlist has $flops scan flip-flops" }

puts stderr "scan: $chains chains of [dict values $lengths] flip-flops, $flops scan flip-flops in the netlist"
puts [join $args]
