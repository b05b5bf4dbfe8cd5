# ==========================================================================
# hold.tcl: ctv hold repair at FF with the fast corner alone
# ==========================================================================

source flow/ctv/setup.tcl
source flow/lib/common.tcl
source flow/lib/report.tcl

# The port budgets count from one reference register, which the constraints
# pick from every corner loaded. The ECO sees both corners, sign-off one, so
# their FF port budgets differ by a few ps: on route-16 the ECO read +3.5 ps
# of hold where the fast corner alone gave -0.7 ps at an m_axi input. The
# endpoints under the hold margin with the fast corner alone get a delay
# cell each in front of them. A full hold repair in this session can't see
# setup at SS: on route-17 it added 6,132 buffers for three endpoints and
# left -8.8 ps of setup on the passthrough.
set corners [list fast [dict get $corners fast]]

set ::clock_tree_built 1
open_stage eco
set reports $build/reports

proc worst_hold {} {
    sta::redirect_string_begin
    report_worst_slack -min -digits 2
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> slack]} {
        error "hold: unread worst slack report: $text"
    }
    return $slack
}

# Data pins whose hold slack is under the limit
proc hold_misses {limit} {
    sta::redirect_string_begin
    report_checks -path_delay min -format end -slack_max $limit -group_path_count 100000 \
        -endpoint_path_count 1 -digits 3
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

ctv_extract_routed $platform/rcx_patterns.rules
puts [format "hold: worst hold at FF before repair %.2f ps" [worst_hold]]

set delay_cell HB1xp67_ASAP7_75t_R
set added 0
for {set round 1} {$round <= 3} {incr round} {
    set pins [hold_misses $hold_margin]
    if {![llength $pins]} break
    if {[llength $pins] > 50} {
        error "hold: [llength $pins] endpoints under $hold_margin ps at FF, too many for delay cells"
    }
    remove_fillers
    global_route -start_incremental
    foreach pin $pins {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
            -buffer_name hold_end -net_name hold_end_net
        puts "hold: round $round, delay cell before $pin"
        incr added
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/hold.congestion.rpt
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/hold.drc.rpt -droute_end_iter $route_rounds -verbose 1
    ctv_extract_routed $platform/rcx_patterns.rules
}
puts [format "hold: %d delay cells, worst hold at FF after repair %.2f ps" $added [worst_hold]]
if {[worst_hold] < 0} {
    error "hold: hold still missed at FF after three rounds"
}

save_stage hold
