# Timing reports of a stage, and one line in the log for each mode and corner

proc stage_reports {stage} {
    global build
    report_clock_skew > $build/${stage}_skew.rpt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} > $build/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -scene fast > $build/${stage}_hold.rpt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -scene shift_fast > $build/${stage}_shift_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_drv.rpt
    foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
        puts [format "%s: %s %s, wns %.3f ns, tns %.2f ns, hold %.3f ns, hold tns %.2f ns" $stage $mode \
            [lindex [split $scene _] end] [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
}
