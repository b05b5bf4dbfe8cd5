# ==========================================================================
# ctv_crossings.tcl: bounds on resets and clock domain crossings
# ==========================================================================

# --------------------------------------------------------------------------
# Reset inputs
# --------------------------------------------------------------------------

# The three resets are asserted asynchronously and released through their
# reset synchronizers. Each is bounded by one core_clk period, and its hold
# check is dropped because the synchronizer absorbs the release.
foreach reset {core_rst_n presetn trst_n} {
    set_max_delay 952 -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}

# --------------------------------------------------------------------------
# Domain crossings
# --------------------------------------------------------------------------

# core_clk, pclk and tck are asynchronous in these modes. Every crossing is
# a two-flop synchronizer or a handshake with held data, so each direction
# is bounded by one core_clk period and has no hold check. A clock group or
# a full false path would remove the bound.
if {$ctv_mode in {func mbist}} {
    foreach {launch capture} {core_clk pclk  pclk core_clk  core_clk tck  tck core_clk} {
        set_max_delay 952 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# In capture mode the tester pulses one clock per capture cycle (plan,
# section 12.1), so no crossing launches and captures on one tester edge, and
# the three clock pins need not be aligned. Paths between registers of two
# domains keep the same bound and have no hold check. Ports are driven and
# strobed by the tester against all three clocks at once, so their paths are
# timed at the test period like any other port path (scan_in reaches the
# head of a pclk or tck chain that way).
if {$ctv_mode eq "capture"} {
    foreach {launch capture} {core_clk pclk  pclk core_clk  core_clk tck  tck core_clk} {
        set launch_registers [all_registers -clock $launch]
        set_max_delay 952 -ignore_clock_latency -from $launch_registers -to [get_clocks $capture]
        set_false_path -hold -from $launch_registers -to [get_clocks $capture]
    }
}
