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
# repair is therefore made again here with the fast corner alone, on
# extracted wires, and only its new cells are routed.
set corners [list fast [dict get $corners fast]]

set ::clock_tree_built 1
open_stage eco
set reports $build/reports
set block   [ord::get_db_block]

proc worst_hold {} {
    sta::redirect_string_begin
    report_worst_slack -min -digits 2
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> slack]} {
        error "hold: unread worst slack report: $text"
    }
    return $slack
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set before [worst_hold]
puts [format "hold: worst hold at FF before repair %.2f ps" $before]

if {$before < $hold_margin} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/hold.congestion.rpt
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/hold.drc.rpt -droute_end_iter $route_rounds -verbose 1
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
puts [format "hold: worst hold at FF after repair %.2f ps" [worst_hold]]

save_stage hold
