# ==========================================================================
# route.tcl: ctv global and detailed routing with filler cells
# ==========================================================================

source flow/ctv/setup.tcl
source flow/lib/common.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
open_stage clocked
set reports $build/reports
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

global_route -congestion_report_file $reports/route.congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -copy_registers off
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Repair moved and added many cells, so every net is routed again and
# repaired once more on the new routes before the last incremental route.
# The first route must close without overflow; these later ones may leave
# a few gcell edges to the detailed router, and report them.
global_route -allow_congestion -congestion_report_file $reports/route.congestion_second.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -copy_registers off
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route.congestion_incremental.rpt

estimate_parasitics -global_routing
report_stage global_route $reports
save_stage global_routed

# --------------------------------------------------------------------------
# Filler cells
# --------------------------------------------------------------------------

# Fillers and decaps go in before detailed routing, which then routes
# around them; decaps added later can break spacing to wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $reports/route.drc.rpt -droute_end_iter $route_rounds -verbose 1

# The database is written before extraction, which drops the router's
# patches. Extraction, timing reports and the last repair follow in the
# ECO stage.
save_stage routed
