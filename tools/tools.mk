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

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
# The reference is the RTL written flat by gatesyn, and macros are black
# boxes compared at their pins. Scan is held off as in the functional mode,
# and scan_out is taken off both sides because the RTL ties it to zero
# while the layout drives it from the chain ends.
EQUIV_NETLIST ?= $(BUILD)/placed.v
EQUIV_STAGES  := $(BUILD)/synth/stages
EQUIV_DIR      = $(shell realpath -m $(BUILD))/equiv

EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SIMPLE AO OA INVBUF,$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))) \
             $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ctv'
verilog_design2_top: 'ctv'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'pclk', 'tck']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {core_rst_n: 0, presetn: 0, trst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: 4
budget_wall_s: 900
report_json: 'equiv.json'
log_file: 'equiv.log'
endef
space := $(empty) $(empty)
comma := ,
export equiv_job

# The stages must come from the synthesis run that the netlist was laid out
# from, so they are taken from the same build folder.
equiv: $(EQUIV_NETLIST)
	@test -f $(EQUIV_STAGES)/hints.lec \
		|| { echo "$(EQUIV_STAGES) is missing: synthesize again"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		$(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@! grep -q "output .*scan_out" $(EQUIV_DIR)/in/net.v \
		|| { echo "scan_out is still a port of $(EQUIV_DIR)/in/net.v"; exit 1; }
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		-o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@echo "$$equiv_job" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/eqcheck.out; exit 1; }
	@grep -h "Verdict" $(EQUIV_DIR)/eqcheck.out
	@python3 -c 'import json; r = json.load(open("$(EQUIV_DIR)/equiv.json"))["resources"]; \
		print("eqcheck: wall %.0f s, cpu %.0f s, peak %d MB, %d threads" % \
		(r["wall_s"], r["cpu_s"], r["peak_rss_mb"], r["hardware_threads"]))'
