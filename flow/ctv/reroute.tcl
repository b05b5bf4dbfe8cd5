# ==========================================================================
# reroute.tcl: ctv reroute of the nets that break a slew limit after the ECO
# ==========================================================================
#
# After the ECO one load pin broke its slew limit: net86139 joined two
# buffers 48 um apart across the macros of node-cache bank 2, but its route,
# laid by the ECO's incremental routing, ran 229.6 um with a detour to
# y = 136 um. The ECO's repair rounds that put a repeater on it lost setup
# elsewhere. Rerouting the same net, with no cell added, gave 56.1 um and a
# slew of 19 ps at SS (own extraction, trial on route-13).
#
# This stage finds every pin over its slew limit on extracted wires, takes
# the wires of its net away, routes those nets again (global and detailed)
# and reports the limits once more. It adds no cell and moves none.

source flow/ctv/setup.tcl
source flow/lib/common.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
open_stage hold
set reports $build/reports
set block   [ord::get_db_block]

# Pins over their slew limit, read from the limit report on extracted wires.
# A line of that report that is neither a header nor a pin row stops the
# stage, so that a changed report can't pass as no violation.
proc slew_violators {} {
    global platform
    ctv_extract_routed $platform/rcx_patterns.rules
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 2
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line]
            || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        } else {
            error "reroute: unread line of the slew report: $line"
        }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "reroute: [llength $pins] pins read, [sta::max_slew_violation_count] violations counted"
    }
    return $pins
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set pins [slew_violators]
puts "reroute: pins over their slew limit after the ECO: [llength $pins] $pins"

set nets {}
foreach pin $pins {
    if {[string first / $pin] >= 0} {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    } else {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_ports $pin]]]
    }
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
}

if {[llength $nets] > 0} {
    global_route -start_incremental
    foreach net $nets {
        puts [format "reroute: net %s, %.1f um of wire before" [$net getName] [wire_length $net]]
        odb::dbWire_destroy [$net getWire]
        # Reconnecting a pin tells the incremental global router that the net
        # changed, so that it gets new guides.
        set term [lindex [concat [$net getITerms] [$net getBTerms]] end]
        $term disconnect
        $term connect $net
    }
    global_route -end_incremental -congestion_report_file $reports/reroute.congestion.rpt
    detailed_route -output_drc $reports/reroute.drc.rpt -droute_end_iter $eco_route_rounds -verbose 1

    # With many nets taken up at once (50 on route-15), the short pass left
    # 3,397 violations: the router then gets the main route's rounds.
    if {[file size $reports/reroute.drc.rpt] > 0} {
        detailed_route -output_drc $reports/reroute.drc.rpt -droute_end_iter $route_rounds -verbose 1
    }
    foreach net $nets {
        puts [format "reroute: net %s, %.1f um of wire after" [$net getName] [wire_length $net]]
    }
    set pins [slew_violators]
}
puts "reroute: pins over their slew limit after the reroute: [llength $pins] $pins"

save_stage reroute

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

report_stage reroute $reports
