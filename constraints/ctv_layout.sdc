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
# hold repair with the functional paths. scan_out is budgeted like the east
# stream, which is far tighter than the tester's 5 ns. test_mode and scan_en
# have no budget: every sign-off mode holds them by case analysis, so their
# paths are never timed there, and repair only keeps their slew and fanout.
source [file join $here ctv_ports.tcl]

# scan_in keeps the zero outside share with which the placement and chains
# of route-8 were made. Sign-off's func and mbist modes give it 210 ps
# (ctv_ports.tcl), which its 16 paths meet with about 170 ps to spare on
# route-8's layout; repairing against a larger share changed the placement
# and the chains (route-12).
set_input_delay {*}$core -max 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]

# scan_out is live here, because test_mode is free
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]

source [file join $here ctv_crossings.tcl]
