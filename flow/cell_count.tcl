# Cell count of the synthesized netlist: logic cells with buffers, ties and macros aside
# tclsh flow/cell_count.tcl synth_cells.rpt

set counts {}
set fh [open [lindex $argv 0]]
foreach line [split [read $fh] \n] {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+(sg13g2_\S+|RM_\S+)$} $line -> count cell]} { dict incr counts $cell $count }
}
close $fh

set total 0
set logic 0
set buffers 0
set ties 0
set macros 0
set flops 0
set gates 0
dict for {cell count} $counts {
    incr total $count
    switch -glob -- $cell {
        sg13g2_buf_* { incr buffers $count }
        sg13g2_tie* { incr ties $count }
        RM_IHPSG13_* { incr macros $count }
        default {
            incr logic $count
            if {[string match sg13g2_*df* $cell]} { incr flops $count }
            if {[string match sg13g2_*lgcp* $cell]} { incr gates $count }
        }
    }
}
puts "logic_cells $logic"
puts "flip_flops $flops"
puts "clock_gates $gates"
puts "buffers $buffers"
puts "ties $ties"
puts "macros $macros"
puts "all_cells $total"
