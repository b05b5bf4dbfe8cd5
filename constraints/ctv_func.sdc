# ==========================================================================
# ctv_func.sdc: functional mode constraints
# ==========================================================================

set ctv_mode func
set here [file dirname [info script]]

source [file join $here ctv_clocks.tcl]

# --------------------------------------------------------------------------
# Case analysis
# --------------------------------------------------------------------------

# The block runs its functional traffic with both test pins low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here ctv_ports.tcl]
source [file join $here ctv_crossings.tcl]
