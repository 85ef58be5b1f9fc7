# Worst setup paths grouped by the units they start and end in
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return [regsub {\[\d+\]$} $unit {}] }
    return "ports"
}
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} { dict set groups $key [list $slack 0] }
    lassign [dict get $groups $key] worst count
    dict set groups $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
}
set out [open $build/place_units.rpt w]
puts $out [format "%-40s %10s %8s" "start unit -> end unit" worst_ns paths]
foreach entry [lsort -real -index 1 [lmap {key value} $groups { list $key [lindex $value 0] [lindex $value 1] }]] {
    puts $out [format "%-40s %10.3f %8d" {*}$entry]
}
close $out
