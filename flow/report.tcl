proc report_stage {stage} {
    global report_dir analysis_corners slow_corner fast_corner
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -scenes $slow_corner > $report_dir/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -scenes $fast_corner > $report_dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
    set report [open $report_dir/${stage}_timing.txt w]
    puts $report [format "%-14s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner $analysis_corners {
        set scene [sta::find_scene $corner]
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts $report [format "%-14s %10.3f %10.3f %10.3f %10.3f" $corner {*}$values]
    }
    close $report
    puts [exec cat $report_dir/${stage}_timing.txt]
    report_design_area
}
