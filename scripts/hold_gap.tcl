# Hold slack of a routed layout's endpoints at the fast corner, on the flow's own extraction for routed
# hold repair (its capacitance scale and cut resistances, as the level sets them). One mode (GAP_MODE,
# func or shift) and one corner a session, as sign-off times them. Writes every endpoint whose hold
# slack lies under GAP_SLACK_MAX ns to GAP_TABLE: endpoint, class, slack in ns.
# Used by 'make hold-gap' (scripts/hold.mk), which sets each endpoint's slack against sign-off's.

set corners fast
source [file dirname [info script]]/../flow/setup.tcl

set mode $::env(GAP_MODE)
set table_file $::env(GAP_TABLE)
proc stop {text} { puts "gap: error: $text"; exit 1 }
if {$mode ni {func shift}} { stop "GAP_MODE is func or shift, not $mode" }

read_db $build/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/frn_$mode.sdc

stage_wire_values
set scale [expr {$hold_extraction_scale eq "" ? $extraction_scale : $hold_extraction_scale}]
set rules $build/gap_rules_x$scale.rules
scaled_extraction_rules $kit_extraction_rules $rules $scale
extract_parasitics -for_timing -ext_model_file $rules
file delete $rules
puts "gap: flow extraction, capacitance x$scale, cut resistances from the LEF: $cut_resistances_from_lef"

# endpoint class: SRAM input, scan input, data input, other; "_from_port" where a port launches
proc endpoint_class {endpoint startpoint} {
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
    if {[string first / $startpoint] < 0} { append class _from_port }
    return $class
}

proc row {path} {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    list $endpoint [endpoint_class $endpoint $startpoint] [format %.4f [get_property $path slack]]
}

set rows {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(GAP_SLACK_MAX)] {
    lappend rows [row $path]
}
if {![llength $rows]} { stop "no endpoint" }
set channel [open $table_file w]
foreach entry $rows { puts $channel [join $entry \t] }
close $channel
puts "gap: $mode flow [llength $rows] endpoints, worst hold slack [format %.3f [sta::worst_slack -min]] ns, table $table_file"
