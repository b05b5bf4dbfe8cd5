# ==========================================================================
# report.tcl: timing, area and congestion reports of a stage
# ==========================================================================

proc report_stage {stage folder} {
    set prefix $folder/$stage

    report_worst_slack -max -digits 1                                 > $prefix.slack.rpt
    report_tns -digits 1                                              >> $prefix.slack.rpt
    report_worst_slack -min -digits 1                                 >> $prefix.slack.rpt
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1                > $prefix.paths.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1                > $prefix.hold_paths.rpt
    report_check_types -max_slew -max_capacitance -violators          > $prefix.drv.rpt
    report_failing_paths -format tsv -max_count 200 -file $prefix.failing.tsv
    report_design_area                                                > $prefix.area.rpt

    puts "$stage: [string trim [exec cat $prefix.slack.rpt]]"
    puts "$stage: [string trim [exec cat $prefix.area.rpt]]"
}
