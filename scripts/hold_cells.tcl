# Hold cells of a routed frn: the stage that inserted them, their endpoints and clocks at the fast corner

package require json
source [file dirname [info script]]/../flow/settings.tcl

set flow [file normalize $::env(HOLD_FLOW)]
set signoff [file normalize $::env(HOLD_SIGNOFF)]
set mode $::env(HOLD_MODE)
set table_file $::env(HOLD_TABLE)
set work [file dirname [file normalize $table_file]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set parasitics [dict create \
    signoff $signoff/parasitics/fast_1p32V_m40C.spef \
    flow $flow/final.spef]
set libraries [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_views/lib/${sram_2p}_fast_1p32V_m55C.lib \
    $sram_views/lib/${sram_1p}_fast_1p32V_m55C.lib]
set stages {cts route eco final}
set sdc [file dirname [info script]]/../constraints/frn_$mode.sdc

proc stop {text} { puts "hold: error: $text"; exit 1 }

foreach file [list {*}$libraries {*}[dict values $parasitics] $sdc {*}[lmap stage $stages { string cat $flow/$stage.def }]] {
    if {![file readable $file]} { stop "cannot read $file" }
}

# slack windows of the endpoints without their hold cells, in ns
set windows {0.0 0.05 0.1 0.15}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }
proc percentile {values fraction} {
    if {![llength $values]} { return - }
    set sorted [lsort -real $values]
    format %.3f [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}
proc window_counts {values {weights {}}} {
    set counts [lrepeat [expr {[llength $::windows] + 1}] 0]
    foreach value $values weight $weights {
        if {$weight eq ""} { set weight 1 }
        set index 0
        while {$index < [llength $::windows] && $value >= [lindex $::windows $index]} { incr index }
        lset counts $index [expr {[lindex $counts $index] + $weight}]
    }
    return $counts
}
proc window_labels {} {
    set labels [list "<[lindex $::windows 0]"]
    foreach low [lrange $::windows 0 end-1] high [lrange $::windows 1 end] { lappend labels "$low-$high" }
    lappend labels ">=[lindex $::windows end]"
    join $labels " "
}

# hold cells of each stage's DEF, by the names that the hold repair gives them
proc hold_cells_of {def} {
    set channel [open $def]
    set text [read $channel]
    close $channel
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} { stop "no COMPONENTS section in $def" }
    set cells [dict create]
    foreach {line name master} [regexp -all -line -inline {^\s*-\s+(hold\d+)\s+(\S+)} [string range $text $start $end]] {
        dict set cells $name $master
    }
    return $cells
}
set stage_of [dict create]
set earlier [dict create]
foreach stage $stages {
    set cells [hold_cells_of $flow/$stage.def]
    set new 0
    dict for {name master} $cells {
        if {![dict exists $earlier $name]} { dict set stage_of $name $stage; incr new }
    }
    set removed [llength [lmap name [dict keys $earlier] { if {[dict exists $cells $name]} continue; set name }]]
    puts "hold: cells $stage.def [dict size $cells], new $new, removed since the stage before $removed"
    set earlier $cells
}
set final_cells $earlier

# layout and constraints
foreach library $libraries { read_liberty $library }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_2p.lef
read_lef $sram_views/lef/$sram_1p.lef
read_def $flow/final.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
suppress_message STA 1010

# masters and area of the final hold cells
set by_master [dict create]
set area 0.0
set units [$block getDbUnitsPerMicron]
dict for {name master} $final_cells {
    dict incr by_master $master
    set cell [[$block findInst $name] getMaster]
    set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $units / $units}]
}
puts "hold: cells [dict size $final_cells], [format %.0f $area] um2: [join [lmap {master count} [lsort -stride 2 -index 0 $by_master] { string cat "$master $count" }] {, }]"

# the clock buffer that drives the register at the end of a clock path
proc leaf_of {clock_path} {
    if {[llength $clock_path] < 2} { return - }
    dict get [lindex $clock_path end-1] instance
}

# The worst hold path to or through a pin, from the JSON report. The launch is the startpoint's clock
# pin, or for a port the reference register's clock arrival that the input delay counts from.
proc hold_path {option pin} {
    set report $::work/hold_path.json
    report_checks -path_delay min $option $pin -format json > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set start [string first "\{" $text]
    if {$start < 0} { return {} }
    if {[catch {json::json2dict [string range $text $start end]} data]} { stop "unreadable path report for [get_full_name $pin]: $data" }
    set check [lindex [dict get $data checks] 0]
    if {![llength $check] || ![dict exists $check target_clock_path]} { return {} }
    set source_clock [expr {[dict exists $check source_clock_path] ? [dict get $check source_clock_path] : {}}]
    set target_clock [dict get $check target_clock_path]
    set data_path [dict get $check source_path]
    set port [expr {[string first / [dict get $check startpoint]] < 0}]
    if {$port || ![llength $source_clock]} {
        set launch [dict get [lindex $data_path 0] arrival]
    } else {
        set launch [dict get [lindex $source_clock end] arrival]
    }
    set capture [dict get [lindex $target_clock end] arrival]

    # delay of the hold cells along the data path
    set cell_delay 0.0
    set previous {}
    foreach point $data_path {
        set instance [dict get $point instance]
        if {[regexp {^hold\d+$} $instance] && [llength $previous] && [dict get $previous instance] eq $instance} {
            set cell_delay [expr {$cell_delay + [dict get $point arrival] - [dict get $previous arrival]}]
        }
        set previous $point
    }

    dict create \
        endpoint [dict get $check endpoint] startpoint [dict get $check startpoint] port $port \
        across [expr {[dict get $check source_clock] ne [dict get $check target_clock]}] \
        launch $launch capture $capture crpr [dict get $check crpr] margin [dict get $check margin] \
        slack [dict get $check slack] cell_delay $cell_delay \
        launch_leaf [leaf_of $source_clock] capture_leaf [leaf_of $target_clock]
}

# endpoint class: SRAM input, scan input, data input or other, and whether a port or the other clock launches
proc endpoint_class {path} {
    set endpoint [dict get $path endpoint]
    set pin [lindex [split $endpoint /] end]
    set instance [$::block findInst [join [lrange [split $endpoint /] 0 end-1] /]]
    if {$instance ne "NULL" && [[$instance getMaster] isBlock]} {
        set class sram
    } elseif {$pin eq "SCD"} {
        set class scan
    } elseif {$pin eq "D"} {
        set class data
    } else {
        set class other
    }
    if {[dict get $path port]} { append class "_from_port" }
    if {[dict get $path across]} { append class "_across_clocks" }
    return $class
}

# register groups: instance names without indices and the last level
proc group_of {pin} {
    set name [regsub -all {\[\d+\]} [lindex [split $pin /] 0] {[*]}]
    set name [regsub {\$_.*$} $name {}]
    set parts [split $name .]
    if {[llength $parts] > 1} { set parts [lrange $parts 0 end-1] }
    join $parts .
}

set table [open $table_file w]
puts $table [join {cell stage master parasitics endpoint class startpoint launch_leaf capture_leaf launch_ns capture_ns crpr_ns library_hold_ns slack_ns cell_delay_ns} \t]

dict for {name file} $parasitics {
    read_spef $file
    puts "hold: $mode $name parasitics, worst hold slack [format %.3f [sta::worst_slack -min]] ns"

    # the worst path through each hold cell, and the worst of them at each endpoint
    set worst [dict create]
    set cells_at [dict create]
    set stage_class [dict create]
    set no_path [dict create]
    foreach cell [lsort -dictionary [dict keys $final_cells]] {
        set input {}
        foreach iterm [[$block findInst $cell] getITerms] {
            if {[$iterm isInputSignal]} { set input [get_pins $cell/[[$iterm getMTerm] getName]] }
        }
        set path [hold_path -through $input]
        if {![llength $path]} { dict incr no_path [dict get $stage_of $cell]; continue }
        set endpoint [dict get $path endpoint]
        set class [endpoint_class $path]
        dict lappend cells_at $endpoint $cell
        dict incr stage_class "[dict get $stage_of $cell] $class"
        if {![dict exists $worst $endpoint] || [dict get $path slack] < [dict get $worst $endpoint slack]} {
            dict set worst $endpoint [dict merge $path [dict create class $class]]
        }
        puts $table [join [list $cell [dict get $stage_of $cell] [dict get $final_cells $cell] $name $endpoint $class \
            [dict get $path startpoint] [dict get $path launch_leaf] [dict get $path capture_leaf] \
            {*}[lmap key {launch capture crpr margin slack cell_delay} { ns [dict get $path $key] }]] \t]
    }
    if {[dict size $no_path]} {
        puts "hold: $mode $name cells without a hold path in this mode: [join [lmap {stage count} $no_path { string cat "$stage $count" }] {, }]"
    }

    # By class: the slack without the cells is the slack less the cells' delay on the worst path. The
    # clock term is capture plus pessimism removal less launch, which the data path must cover on top
    # of the library hold time and the uncertainty.
    puts "hold: $mode $name endpoints by slack without their hold cells (ns): [window_labels]"
    set classes [lsort -unique [lmap {endpoint path} $worst { dict get $path class }]]
    foreach class $classes {
        set paths [lmap {endpoint path} $worst { if {[dict get $path class] ne $class} continue; set path }]
        set cells [lmap path $paths { llength [dict get $cells_at [dict get $path endpoint]] }]
        set cell_count [tcl::mathop::+ {*}$cells]
        set without [lmap path $paths { expr {([dict get $path slack] - [dict get $path cell_delay]) * 1e9} }]
        set term [lmap path $paths { expr {([dict get $path capture] + [dict get $path crpr] - [dict get $path launch]) * 1e9} }]
        puts [format "hold: %s %s %s: %d cells, %d endpoints, windows %s endpoints, %s cells, clock term p50 %s p90 %s, launch p50 %s, capture p50 %s, library hold p50 %s, slack p50 %s" \
            $mode $name $class $cell_count [llength $paths] [join [window_counts $without] /] \
            [join [window_counts $without $cells] /] [percentile $term 0.5] [percentile $term 0.9] \
            [percentile [lmap path $paths { expr {[dict get $path launch] * 1e9} }] 0.5] \
            [percentile [lmap path $paths { expr {[dict get $path capture] * 1e9} }] 0.5] \
            [percentile [lmap path $paths { expr {[dict get $path margin] * 1e9} }] 0.5] \
            [percentile [lmap path $paths { expr {[dict get $path slack] * 1e9} }] 0.5]]
    }
    if {$name ne "signoff"} continue

    # cells by stage and class
    foreach stage $stages {
        set counts [lmap {key count} $stage_class { if {[lindex $key 0] ne $stage} continue; string cat "[lindex $key 1] $count" }]
        if {[llength $counts]} { puts "hold: $mode stage $stage: [join [lsort -dictionary $counts] {, }]" }
    }

    # register groups with the most cells, and the clock leaves of their paths
    set groups [dict create]
    dict for {endpoint path} $worst {
        set start [expr {[dict get $path port] ? "port [regsub {\[\d+\]$} [dict get $path startpoint] {[*]}]" : [group_of [dict get $path startpoint]]}]
        dict lappend groups "$start -> [group_of $endpoint]" $path
    }
    set ranked {}
    dict for {group paths} $groups {
        set cell_count 0
        foreach path $paths { incr cell_count [llength [dict get $cells_at [dict get $path endpoint]]] }
        lappend ranked [list $cell_count $group $paths]
    }
    foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 11] {
        lassign $entry cell_count group paths
        set term [lmap path $paths { expr {([dict get $path capture] + [dict get $path crpr] - [dict get $path launch]) * 1e9} }]
        puts [format "hold: %s group %s: %d cells, %d endpoints, %d launch leaves, %d capture leaves, launch p50 %s, capture p50 %s, clock term p50 %s" \
            $mode $group $cell_count [llength $paths] \
            [llength [lsort -unique [lmap path $paths { dict get $path launch_leaf }]]] \
            [llength [lsort -unique [lmap path $paths { dict get $path capture_leaf }]]] \
            [percentile [lmap path $paths { expr {[dict get $path launch] * 1e9} }] 0.5] \
            [percentile [lmap path $paths { expr {[dict get $path capture] * 1e9} }] 0.5] \
            [percentile $term 0.5]]
    }

    # Every endpoint near the repair's target, with or without hold cells, in the functional mode alone:
    # the shift constraints time the same clk paths and add only the crossings between the clocks.
    if {$mode ne "func"} continue
    set near_limit 0.3
    set pins [lmap end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $near_limit] { $end pin }]
    set population [dict create]
    foreach pin $pins {
        set path [hold_path -to $pin]
        if {![llength $path]} continue
        dict lappend population [endpoint_class $path] $path
    }
    puts "hold: $mode $name endpoints with hold slack under $near_limit ns, by slack without hold cells (ns): [window_labels]"
    dict for {class paths} $population {
        set term [lmap path $paths { expr {([dict get $path capture] + [dict get $path crpr] - [dict get $path launch]) * 1e9} }]
        set without [lmap path $paths { expr {([dict get $path slack] - [dict get $path cell_delay]) * 1e9} }]
        puts [format "hold: %s %s all %s: %d endpoints, windows %s, clock term p10 %s p50 %s p90 %s, launch p50 %s, capture p50 %s" \
            $mode $name $class [llength $paths] [join [window_counts $without] /] \
            [percentile $term 0.1] [percentile $term 0.5] [percentile $term 0.9] \
            [percentile [lmap path $paths { expr {[dict get $path launch] * 1e9} }] 0.5] \
            [percentile [lmap path $paths { expr {[dict get $path capture] * 1e9} }] 0.5]]
    }
}
close $table
file delete $work/hold_path.json
puts "hold: $mode table of every cell in $table_file"
