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

# --------------------------------------------------------------------------
# Functional inputs of the scan flops
# --------------------------------------------------------------------------

# Case analysis holds scan_en, and so SE, high: every scan flop takes SI and
# none captures D. The cell's Liberty still times D against the clock, and the
# tester's three clocks are one synchronous group here, so the functional
# paths from one domain into another domain's D pins would be timed as if
# they were captured. They keep the functional mode's crossing bound and, as
# there, have no hold check. Scan paths between domains end on SI behind a
# lockup latch and keep every check; paths inside one domain keep theirs.
foreach {launch capture} {core_clk pclk  pclk core_clk  core_clk tck  tck core_clk} {
    set d_pins [get_pins -of_objects [all_registers -clock $capture -edge_triggered] -filter "lib_pin_name == D"]
    set_max_delay 952 -ignore_clock_latency -from [get_clocks $launch] -to $d_pins
    set_false_path -hold -from [get_clocks $launch] -to $d_pins
}
