# ==========================================================================
# ctv.toml: sign-off configuration of the ctv block
# ==========================================================================

include = ["signoff/ctv.limits.toml", "signoff/ctv_bumps.toml"]
design  = "design.json"

# The timing audits of one mode took just under and just over an hour at
# 173,120 cells (signoff-3, signoff-4), where patience 3 allows 60 minutes.
patience = 6

[files]
synth = "build/ctv/synth/ctv.v"
def   = "build/ctv/final/ctv.def"
gds   = "build/ctv/final/ctv.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctv_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctv_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ctv_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ctv_mbist.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The kit's model ORs each write into the old word, and the 64x256 ships
# none, so every macro is simulated with the project's own model.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# --------------------------------------------------------------------------
# Scan inserted by the layout flow
# --------------------------------------------------------------------------

# --------------------------------------------------------------------------
# Scan inputs outside the test modes
# --------------------------------------------------------------------------

# scan_in feeds only SI pins, which the scan enable ignores in func and
# mbist; the constraints count it from core_clk with a 200 ps outside share.
[[timing.port]]
name     = "scan_in*"
modes    = ["func", "mbist"]
input_ns = [0.0, 0.2]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; scan_out is tied low in the RTL"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to another"

# --------------------------------------------------------------------------
# Ports fixed by the interface
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "every fill is one 32-byte INCR beat, cacheable and unprivileged (interface, section 2)"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast"]
reason = "fills are single beats (ARLEN 0), so every beat is the last"

[[allow]]
what   = "unread_input"
names  = [
    "upd_data[2]", "upd_data[3]", "upd_data[4]", "upd_data[5]",
    "upd_data[6]", "upd_data[7]", "upd_data[16]", "upd_data[17]",
    "upd_data[18]", "upd_data[19]", "upd_data[20]", "upd_data[21]",
    "upd_data[22]", "upd_data[23]", "upd_data[24]", "upd_data[25]",
    "upd_data[26]", "upd_data[27]", "upd_data[28]", "upd_data[29]",
    "upd_data[30]", "upd_data[31]", "upd_data[56]", "upd_data[57]",
    "upd_data[58]", "upd_data[59]", "upd_data[60]", "upd_data[61]",
    "upd_data[62]", "upd_data[63]", "upd_data[64]", "upd_data[65]",
    "upd_data[66]", "upd_data[67]", "upd_data[68]", "upd_data[69]",
    "upd_data[70]", "upd_data[71]", "upd_data[72]", "upd_data[73]",
    "upd_data[74]", "upd_data[75]", "upd_data[76]", "upd_data[77]",
    "upd_data[78]", "upd_data[79]", "upd_data[80]", "upd_data[81]",
    "upd_data[82]", "upd_data[83]", "upd_data[84]", "upd_data[85]",
    "upd_data[86]", "upd_data[87]", "upd_data[88]", "upd_data[89]",
    "upd_data[90]", "upd_data[91]", "upd_data[92]", "upd_data[93]",
    "upd_data[94]", "upd_data[95]", "upd_data[96]", "upd_data[97]",
    "upd_data[98]", "upd_data[99]", "upd_data[100]", "upd_data[101]",
    "upd_data[102]", "upd_data[103]", "upd_data[104]", "upd_data[105]",
    "upd_data[106]", "upd_data[107]", "upd_data[108]", "upd_data[109]",
    "upd_data[110]", "upd_data[111]", "upd_data[112]", "upd_data[113]",
    "upd_data[114]", "upd_data[115]", "upd_data[116]", "upd_data[117]",
    "upd_data[118]", "upd_data[119]", "upd_data[120]", "upd_data[121]",
    "upd_data[122]", "upd_data[123]", "upd_data[124]", "upd_data[125]",
    "upd_data[126]", "upd_data[127]"
]
reason = "reserved bits of the update record, which must be 0 (interface, section 6.1)"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.command_ack", "u_apb_regs.command_req", "u_apb_regs.count_ack", "u_apb_regs.count_req", "u_apb_regs.status_core", "u_apb_regs.verify", "u_mbist.status_acknowledge", "u_mbist.status_request", "u_tap.control"]
reason = "levels and handshake requests and acknowledges, each through a two-flop sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.rst_n_out"]
reason = "asynchronous core reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.rst_n_out"]
reason = "asynchronous APB reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.rst_n_out"]
reason = "the synchronized core reset, seen by the APB side through a sync_2ff"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.control", "u_tap.instruction", "u_tap.shift_enable", "u_tap.state", "u_tap_reset_sync.first_stage", "u_tap_reset_sync.rst_n_out"]
reason = "IEEE 1149.1 TRST: the controller, instruction and MBIST control registers clear and release on trst_n itself, with tms high at release, where all three hold their values (interface, section 11); the other tck flops reset through the reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.status_held", "u_apb_regs.count_select", "u_apb_regs.command", "u_apb_regs.count_hold", "u_apb_regs.depth", "u_apb_regs.node_base", "u_apb_regs.key"]
reason = "data held stable across a request and acknowledge handshake, taken when the synchronized request or acknowledge arrives; a write to the tree geometry, node base or key waits while a command is in flight, and the core copies them only when it takes a PASS_START command"
