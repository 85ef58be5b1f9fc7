# Deliberate fault: a register loses its reset, in a copy of one RTL file

lassign $argv source register copy
set stream [open $source]
set lines [split [read -nonewline $stream] \n]
close $stream

set found [lsearch -all -regexp $lines "^\\s*$register\\s*<=\\s*'0;"]
if {[llength $found] != 1} {
    puts stderr "expected one reset assignment of $register in $source, found [llength $found]"
    exit 1
}
set lines [lreplace $lines $found $found]

set stream [open $copy w]
puts $stream [join $lines \n]
close $stream
puts "reset fault: $register in [file tail $source] loses its reset"
