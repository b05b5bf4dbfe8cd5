# ==========================================================================
# ctv_clocks.tcl: clocks, uncertainty and derates by mode
# ==========================================================================

# --------------------------------------------------------------------------
# Functional and MBIST clocks
# --------------------------------------------------------------------------

if {$ctv_mode in {func mbist}} {
    # core_clk at 1.05 GHz
    create_clock -name core_clk -period 952   [get_ports core_clk]
    set_clock_uncertainty -setup 30  [get_clocks core_clk]
    set_clock_uncertainty -hold  8   [get_clocks core_clk]

    # pclk at 100 MHz
    create_clock -name pclk     -period 10000 [get_ports pclk]
    set_clock_uncertainty -setup 300 [get_clocks pclk]
    set_clock_uncertainty -hold  8   [get_clocks pclk]

    # tck at 50 MHz
    create_clock -name tck      -period 20000 [get_ports tck]
    set_clock_uncertainty -setup 600 [get_clocks tck]
    set_clock_uncertainty -hold  8   [get_clocks tck]
}

# --------------------------------------------------------------------------
# Scan clocks
# --------------------------------------------------------------------------

# The tester drives all three clock pins at 10 ns in phase, so the domains
# are timed against each other as one synchronous group.
if {$ctv_mode in {shift capture}} {
    foreach clock {core_clk pclk tck} {
        create_clock -name $clock -period 10000 -waveform {0 5000} [get_ports $clock]
        set_clock_uncertainty -setup 300 [get_clocks $clock]
        set_clock_uncertainty -hold  8   [get_clocks $clock]
    }
}

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so their own arcs get 10%.
set sram_models [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_models
set_timing_derate -late  1.10 -cell_delay $sram_models
