# ==========================================================================
# eco.tcl: ctv timing and router clean-up on the routed database
# ==========================================================================

source flow/ctv/setup.tcl
source flow/lib/common.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
open_stage routed
set reports $build/reports

# --------------------------------------------------------------------------
# Router clean-up
# --------------------------------------------------------------------------

# Extraction refuses a layout with shorts or opens, so the route left by the
# time limit is finished first.
detailed_route -output_drc $reports/eco_start.drc.rpt -droute_end_iter $eco_route_rounds -verbose 1

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------

# Each round extracts, repairs setup, hold and limits, routes the changed
# nets again and is undone if it made things worse. Its route gets as many
# rounds as the main route: with fewer, it stopped with violations left and
# every round was undone (route-4). The extra rounds go to slew and load
# limits, which two rounds left broken on eight pins by up to 56% (route-6).
# Two rounds and more while they gain, no setup margin, 2 ps of hold margin,
# the slew margin on slew and load, and the main route's rounds
# (tools/layout.tcl).
ctv_repair_routed $platform/rcx_patterns.rules $slew_margin $route_rounds

# --------------------------------------------------------------------------
# Last router pass
# --------------------------------------------------------------------------

detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter $eco_route_rounds -verbose 1

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Setup repair may rebuild the logic behind a port and take the port's
# buffer into a gate (route-8: m_axi_rid[2] and [3] fed an OR4). Such a
# port gets a buffer again, placed inside the core beside its pin, and the
# router wires the changed nets.
proc restore_port_buffers {names} {
    global filler_cells eco_route_rounds reports
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    remove_fillers
    global_route -start_incremental
    foreach name $names {
        set bterm [$block findBTerm $name]
        set box   [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name port_buffer -net_name port_net]
        puts "eco: port $name gets buffer [get_full_name $buffer]"
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/eco.congestion_ports.rpt
    filler_placement $filler_cells
    check_placement -verbose
    detailed_route -output_drc $reports/eco_ports.drc.rpt -droute_end_iter $eco_route_rounds -verbose 1
}

set misses [port_buffer_misses]
puts "eco: ports without a lone buffer after repair: [llength $misses] $misses"
if {[llength $misses] > 0} {
    restore_port_buffers $misses
}
global_connect

save_stage eco

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# Extraction refuses a layout that still has shorts; the reports then go by
# placement estimates and say so, and sign-off extracts on its own.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "eco: not extracted, timing by placement estimates: $message"
    estimate_parasitics -placement
}
report_stage eco $reports
