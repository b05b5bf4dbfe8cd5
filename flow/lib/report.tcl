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
    ctv_report_failing $prefix.failing.tsv
    report_design_area                                                > $prefix.area.rpt
    set misses [port_buffer_misses]
    set out [open $prefix.ports.rpt w]
    puts $out "ports without a lone buffer: [llength $misses]"
    foreach name $misses { puts $out $name }
    close $out

    puts "$stage: [string trim [exec cat $prefix.slack.rpt]]"
    puts "$stage: [string trim [exec cat $prefix.area.rpt]]"
    puts "$stage: ports without a lone buffer: [llength $misses] [lrange $misses 0 9]"
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Each port that switches meets a lone buffer or inverter: an input drives
# only the input of one, and an output is driven by one alone. The
# clock inputs, which meet their trees, the test pins, which repair
# buffers as nets held by case analysis, unread inputs and outputs tied
# to a constant are left out.
set port_buffer_exempt {core_clk pclk tck test_mode scan_en}

proc port_buffer_misses {} {
    global port_buffer_exempt
    set misses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] in $port_buffer_exempt} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        set masters [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]
        # An unread input and an output tied to a constant never switch.
        if {[llength $masters] == 0 || [lsearch -glob $masters TIE*] >= 0} continue
        set lone [expr {[llength $masters] == 1 && [regexp {^(BUF|HB|INV)} [lindex $masters 0]]}]
        if {!$lone} {
            lappend misses [$bterm getName]
        }
    }
    return $misses
}
