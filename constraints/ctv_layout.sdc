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

# scan_in is held on core_clk here, but its first flop may be a pclk or tck
# flop, so it gets no outside share of the crossing bound.
set scan_in [get_ports {scan_in[*]}]
set_input_delay  {*}$core -max 0   $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]

source [file join $here ctv_crossings.tcl]
