# ==========================================================================
# ctv.limits.toml: the specification's sign-off limits
# ==========================================================================

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the planned 80,000 instances, because
# synthesis settings alone move the count by about half.
cells = 160000

# --------------------------------------------------------------------------
# Bars
# --------------------------------------------------------------------------

# IR drop is specified as 3% per rail at 1.25 times the heavier of full-rate
# scrub and all-macro MBIST. Static drop is linear in current, so the drop at
# the workload's power, with every macro at its full figure, must stay at
# 3% / 1.25 = 2.4%.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, power grid up to M9.
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, added to each instance.
[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 6.0

# A crossing or an asynchronous input settles within one core_clk period.
[timing]
max_delay_ns = 0.952

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# core_clk 1.05 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 0.952
uncertainty_ns = [0.008, 0.030]

# pclk 100 MHz, 3% setup uncertainty
[[timing.clock]]
name           = "pclk"
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# tck 50 MHz, 3% setup uncertainty
[[timing.clock]]
name           = "tck"
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.600]

# Scan shift and capture: every clock at 100 MHz from the tester
[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

# West stream in and east stream out: neighbours abut, 400 ps outside
[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# North updates, verdicts and AXI4 fills: 500 ps each way
[[timing.port]]
name      = ["upd_*", "vrd_*", "m_axi_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# South APB: 4.5 ns each way
[[timing.port]]
name      = "apb_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# South TAP: half the 20 ns tck period
[[timing.port]]
name      = ["tms", "tdi", "tdo", "tdo_en"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan modes: the tester drives and strobes every data port, scan pins
# included, at half the 10 ns test period
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Drivers and loads of the remaining ports (clocks, resets, scan pins held
# by case analysis) in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

# Four lanes sustain the full 16 bytes per cycle, parents included
[[goal]]
figure = "bench_stream_bytes_per_cycle"
min    = 16.0

# A beat leaves east within 5 cycles of west accepting it, without contention
[[goal]]
figure = "bench_max_passthrough_cycles"
max    = 5

# An update is acknowledged within 5 cycles, without contention
[[goal]]
figure = "bench_max_update_ack_cycles"
max    = 5

# MBIST through the TAP passes all 21 macros within 40,000 core cycles
[[goal]]
figure = "bench_mbist_cycles"
max    = 40000

# Outline at RTL freeze: the frozen netlist at 62% starting utilization,
# 422.44 x 213.30 um with its core margin (about 2:1, long side west to east)
[[goal]]
figure = "die_area_um2"
max    = 90110
