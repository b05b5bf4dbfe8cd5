# ==========================================================================
# ctv_shift.sdc: scan shift mode constraints
# ==========================================================================

set ctv_mode shift
set here [file dirname [info script]]

source [file join $here ctv_clocks.tcl]

# --------------------------------------------------------------------------
# Case analysis
# --------------------------------------------------------------------------

# Shift mode holds test_mode and scan_en high, so every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $here ctv_ports.tcl]
source [file join $here ctv_crossings.tcl]
