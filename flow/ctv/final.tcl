# ==========================================================================
# final.tcl: ctv sign-off database, DEF, netlist and route reports
# ==========================================================================

source flow/ctv/setup.tcl
source flow/lib/common.tcl

# Slack is reported one corner a session, as sign-off times it. With both
# corners loaded the port budgets share one reference pin, and setup at SS
# on route-14 read 2.9 ps where SS alone gives 2.1 ps.
if {[info exists ::env(FINAL_CORNER)]} {
    set corners [list $::env(FINAL_CORNER) [dict get $corners $::env(FINAL_CORNER)]]
}

set ::clock_tree_built 1
set reports $build/reports
file mkdir $reports

if {![info exists ::env(FINAL_CORNER)]} {
    open_stage reroute

    file mkdir $build/final
    write_db      $build/final/$design.odb
    write_def     $build/final/$design.def
    write_verilog $build/final/$design.v

    # Slack reports of an earlier layout are removed, so that a run without
    # the corner sessions leaves the route check nothing to pass on.
    file delete -force {*}[glob -nocomplain $reports/final.*.setup.rpt $reports/final.*.hold.rpt]

    # ----------------------------------------------------------------------
    # Router markers and unrouted nets
    # ----------------------------------------------------------------------

    # The database keeps the markers of the last detailed route, so they are
    # set beside the last router report.
    set block  [ord::get_db_block]
    set report $reports/final.route.rpt
    set out    [open $report w]
    set drc    [$block findMarkerCategory DRC]
    if {$drc eq "NULL"} {
        puts $out "router markers in the database: none stored"
    } else {
        puts $out "router markers in the database: [$drc getMarkerCount]"
        foreach kind [$drc getMarkerCategories] {
            puts $out "router markers of type [$kind getName]: [$kind getMarkerCount]"
        }
    }

    # A signal net with two or more pins and no wire is unrouted.
    set connected 0
    set unrouted  {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr connected
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    puts $out "signal nets with two or more pins: $connected"
    puts $out "signal nets without wire: [llength $unrouted]"
    foreach name $unrouted {
        puts $out "unrouted: $name"
    }
    close $out
    puts "final: [string map {"\n" "; "} [string trim [exec cat $report]]]"
} else {
    open_stage final/$design

    # ----------------------------------------------------------------------
    # Slack on extracted wires
    # ----------------------------------------------------------------------

    # Each report holds the worst endpoint of every path group, then every
    # endpoint below zero.
    ctv_extract_routed $platform/rcx_patterns.rules
    set corner $::env(FINAL_CORNER)
    set judged [dict get {slow {max setup min hold} fast {min hold}} $corner]
    foreach {delay check} $judged {
        set report $reports/final.$corner.$check.rpt
        report_checks -path_delay $delay -format end -group_path_count 1 -endpoint_path_count 1 \
            -digits 3 > $report
        report_checks -path_delay $delay -format end -slack_max 0 -group_path_count 1000000 \
            -endpoint_path_count 1 -digits 3 >> $report
        puts "final: $corner $check slack written to $report"
    }
}
