# Copy of a flat netlist with one output port turned into an inner wire
# tclsh flow/drop_port.tcl NETLIST PORT > COPY

lassign $argv netlist port
set fh [open $netlist]
set text [read $fh]
close $fh

# header: drop the port from the list
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> ports]} { error "no module header in $netlist" }
set list [string range $text {*}$ports]
set kept [lmap name [split $list ,] { if {[string trim $name] eq $port} continue; set name }]
set text [string replace $text {*}$ports [join $kept ,]]

# declaration: output becomes a wire
set count [regsub "\\moutput(\\s+\\\[\[^\\\]\]+\\\])?\\s+$port\\s*;" $text {wire\1 PORT;} text]
if {$count != 1} { error "no output declaration of $port in $netlist" }
set text [string map [list "wire" "wire" " PORT;" " $port;"] $text]
puts -nonewline $text
