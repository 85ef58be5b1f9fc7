# List the RTL of design.json for synthesis, one "file PATH" or "inc DIR" a line
# tclsh flow/design_files.tcl design.json

package require json

set fh [open [lindex $argv 0]]
set design [json::json2dict [read $fh]]
close $fh

foreach path [dict get $design files] { puts "file $path" }
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    foreach dir [dict get $design inc] { puts "inc $dir" }
}
