# ==========================================================================
# tools.mk: command lines of the synthesis and layout tools
# ==========================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# Words: top, netlist, report folder, SDC, then the RTL files
SYNTHESIZE = gatesyn tools/synth.tcl

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# One session per stage script; the thread count is fixed so runs repeat
LAYOUT     = laypnr -exit -no_init -no_splash -threads 4
LAYOUT_LOG = -log
