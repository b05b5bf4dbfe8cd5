# ==========================================================================
# ctv.toml: sign-off configuration of the ctv block
# ==========================================================================

include = ["signoff/ctv.limits.toml", "signoff/ctv_bumps.toml"]
design  = "design.json"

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
