# ==========================================================================
# place.tcl: ctv global and detailed placement with design repair
# ==========================================================================

source flow/ctv/setup.tcl
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

open_stage floorplan
set reports $build/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Chains are stitched in placement order before repair, so repair sizes and
# buffers the scan paths with the rest. The chain definitions are the
# hand-off file of the scan test.
stitch_scan_chains $build/scan_chains.txt

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# scan_en is held by case analysis in the functional constraints, and it
# fans out to every scan flop, so its net is repaired with the others.
repair_design -case_ports

# Placed timing is judged with sized cells, as the clock tree stage will see
# them, so setup is repaired here too.
repair_timing -setup -setup_margin 0 -copy_registers off

# --------------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place $reports

save_stage placed

# --------------------------------------------------------------------------
# Congestion
# --------------------------------------------------------------------------

# A trial global route, after the database is saved, shows whether the
# channels and the corridor can carry their wires.
global_route -allow_congestion -verbose -congestion_report_file $reports/place.congestion.rpt
