# ==========================================================================
# ctv_capture.sdc: scan capture mode constraints
# ==========================================================================

set ctv_mode capture
set here [file dirname [info script]]

source [file join $here ctv_clocks.tcl]

# --------------------------------------------------------------------------
# Case analysis
# --------------------------------------------------------------------------

# Capture mode holds test_mode high and scan_en low, so every scan flop takes D.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here ctv_ports.tcl]
source [file join $here ctv_crossings.tcl]
