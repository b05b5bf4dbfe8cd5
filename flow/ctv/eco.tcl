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
repair_routed_timing \
    -rounds 2 \
    -more_rounds \
    -setup_margin 0 \
    -hold_margin 2 \
    -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_end_iter $route_rounds]

# --------------------------------------------------------------------------
# Last router pass
# --------------------------------------------------------------------------

detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter $eco_route_rounds -verbose 1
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
