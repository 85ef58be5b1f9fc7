# Gap between the flow's hold and sign-off's, endpoint by endpoint, by endpoint class
# tclsh scripts/hold_gap_compare.tcl MODE FLOW_TABLE SIGNOFF_TABLE
# FLOW_TABLE is scripts/hold_gap.tcl's table; SIGNOFF_TABLE is the timing table (sta.tsv) of sign-off's
# fast corner in the same mode, from a run of the same final.def. The gap is the flow's slack less
# sign-off's: a positive gap is optimism of the flow, which its hold margin must cover.

lassign $argv mode flow_table signoff_table
proc stop {text} { puts "gap: error: $text"; exit 1 }
if {[llength $argv] != 3} { stop "usage: MODE FLOW_TABLE SIGNOFF_TABLE" }
foreach file [list $flow_table $signoff_table] {
    if {![file readable $file]} { stop "cannot read $file" }
}

# sign-off's worst hold, removal or output hold slack at each endpoint
set signoff [dict create]
set channel [open $signoff_table]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} continue
    lassign $fields - - - - slack endpoint
    if {![string is double -strict $slack] || $endpoint eq ""} { close $channel; stop "unparsed line in $signoff_table: $line" }
    if {![dict exists $signoff $endpoint] || $slack < [dict get $signoff $endpoint]} { dict set signoff $endpoint $slack }
}
close $channel
if {![dict size $signoff]} { stop "no hold slack in $signoff_table" }

set gaps [dict create]
set worst [dict create]
set missing {}
set channel [open $flow_table]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    lassign $fields endpoint class slack
    if {[llength $fields] != 3 || ![string is double -strict $slack]} { close $channel; stop "unparsed line in $flow_table: $line" }
    if {![dict exists $signoff $endpoint]} { lappend missing $endpoint; continue }
    set gap [expr {($slack - [dict get $signoff $endpoint]) * 1000.0}]
    dict lappend gaps $class $gap
    if {![dict exists $worst $class] || $gap > [lindex [dict get $worst $class] 0]} { dict set worst $class [list $gap $endpoint] }
}
close $channel
if {[llength $missing]} { stop "[llength $missing] endpoints of the flow without a sign-off slack, first [lindex $missing 0]" }
if {![dict size $gaps]} { stop "no endpoint in $flow_table" }

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}
set all {}
foreach class [lsort [dict keys $gaps]] {
    set values [dict get $gaps $class]
    lappend all {*}$values
    puts [format "gap: %s %-16s %5d endpoints, flow less sign-off (ps) max %+.1f p99 %+.1f p50 %+.1f min %+.1f, largest at %s" \
        $mode $class [llength $values] [percentile $values 1.0] [percentile $values 0.99] [percentile $values 0.5] \
        [percentile $values 0.0] [lindex [dict get $worst $class] 1]]
}
puts [format "gap: %s all              %5d endpoints, largest %+.1f ps" $mode [llength $all] [percentile $all 1.0]]
