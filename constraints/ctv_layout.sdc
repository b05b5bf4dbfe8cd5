# ==========================================================================
# ctv_layout.sdc: functional constraints for placement and routing
# ==========================================================================

set ctv_mode func
set here [file dirname [info script]]

source [file join $here ctv_clocks.tcl]

# --------------------------------------------------------------------------
# Test pins
# --------------------------------------------------------------------------

# The layout flow leaves test_mode and scan_en free, so the scan paths from
# each flop to the next one's SI are timed at the core_clk period and get
# hold repair with the functional paths. The scan ports are budgeted like
# the west stream, which is far tighter than the tester's 5 ns. test_mode
# and scan_en have no budget: every sign-off mode holds them by case
# analysis, so their paths are never timed there, and repair only keeps
# their slew and fanout.
source [file join $here ctv_ports.tcl]

# scan_out is live here, because test_mode is free
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]

source [file join $here ctv_crossings.tcl]
