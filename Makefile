# ==========================================================================
# Makefile: ctv build from RTL to GDS, checks and hand-off views
# ==========================================================================

TOP     := ctv
BUILD   ?= build/ctv
SDC     := constraints/ctv_func.sdc

include tools/tools.mk
include tools/gatesim.mk
include model/model.mk
include flow/handoff.mk

.DEFAULT_GOAL := all

RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_LIB    := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/report.tcl tools/layout.tcl $(CONSTRAINTS)
FLOORPLAN   := flow/ctv/setup.tcl flow/ctv/floorplan.tcl flow/ctv/macros.tcl flow/ctv/pins.tcl flow/ctv/pdn.tcl
PLACE       := flow/ctv/setup.tcl flow/ctv/place.tcl
CLOCK       := flow/ctv/setup.tcl flow/ctv/clock.tcl flow/ctv/clock_report.tcl flow/lib/scan_order.tcl
ROUTE       := flow/ctv/setup.tcl flow/ctv/route.tcl
ECO         := flow/ctv/setup.tcl flow/ctv/eco.tcl
HOLD        := flow/ctv/setup.tcl flow/ctv/hold.tcl
REROUTE     := flow/ctv/setup.tcl flow/ctv/reroute.tcl
FINAL       := flow/ctv/setup.tcl flow/ctv/final.tcl flow/lib/gds.py

PICTURE       := runs/ctv_routed.png
FLOORPLAN_PICTURE := runs/ctv_floorplan.png
FINAL_DEF     := $(BUILD)/final/$(TOP).def
FINAL_V       := $(BUILD)/final/$(TOP).v
CHAINS        := $(BUILD)/scan_chains.txt
PICTURE_WIDTH := 1200

export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan place clock route eco hold reroute final picture early bumps checks check-cases own-checks capture-check port-timing handoff signoff release equiv model clean FORCE

all: final

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# $(BUILD)/NAME.sha256 lists the hashes of a stage's inputs and is rewritten
# only when they change, so a fresh checkout with new dates rebuilds nothing
# that is already built. Each stage lists the stamp of the stage before it.
define stamp
	@mkdir -p $(BUILD)
	@sha256sum $(2) > $(BUILD)/$(1).sha256.new
	@cmp -s $(BUILD)/$(1).sha256.new $(BUILD)/$(1).sha256 || mv $(BUILD)/$(1).sha256.new $(BUILD)/$(1).sha256
	@rm -f $(BUILD)/$(1).sha256.new
endef

$(BUILD)/synth.sha256: FORCE
	$(call stamp,synth,design.json $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(BUILD)/floorplan.sha256: $(BUILD)/synth.sha256 FORCE
	$(call stamp,floorplan,$(BUILD)/synth.sha256 $(FLOORPLAN) $(FLOW_LIB))

$(BUILD)/place.sha256: $(BUILD)/floorplan.sha256 FORCE
	$(call stamp,place,$(BUILD)/floorplan.sha256 $(PLACE) $(FLOW_LIB))

$(BUILD)/clock.sha256: $(BUILD)/place.sha256 FORCE
	$(call stamp,clock,$(BUILD)/place.sha256 $(CLOCK) $(FLOW_LIB))

$(BUILD)/route.sha256: $(BUILD)/clock.sha256 FORCE
	$(call stamp,route,$(BUILD)/clock.sha256 $(ROUTE) $(FLOW_LIB))

$(BUILD)/eco.sha256: $(BUILD)/route.sha256 FORCE
	$(call stamp,eco,$(BUILD)/route.sha256 $(ECO) $(FLOW_LIB))

$(BUILD)/hold.sha256: $(BUILD)/eco.sha256 FORCE
	$(call stamp,hold,$(BUILD)/eco.sha256 $(HOLD) $(FLOW_LIB))

$(BUILD)/reroute.sha256: $(BUILD)/hold.sha256 FORCE
	$(call stamp,reroute,$(BUILD)/hold.sha256 $(REROUTE) $(FLOW_LIB))

$(BUILD)/final.sha256: $(BUILD)/reroute.sha256 FORCE
	$(call stamp,final,$(BUILD)/reroute.sha256 $(FINAL) $(FLOW_LIB))

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.sha256
	@mkdir -p $(BUILD)/synth $(BUILD)/reports $(BUILD)/logs
	$(SYNTHESIZE) $(TOP) $@ $(BUILD)/reports $(SDC) $(RTL) > $(BUILD)/logs/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst" $(BUILD)/reports/synth_results.txt

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan.def

$(BUILD)/floorplan.def: $(BUILD)/floorplan.sha256 $(BUILD)/synth/$(TOP).v
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/floorplan.log flow/ctv/floorplan.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^macros:\|^scan:" $(BUILD)/logs/floorplan.log

place: $(BUILD)/placed.def

$(BUILD)/placed.def: $(BUILD)/place.sha256 $(BUILD)/floorplan.def
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/place.log flow/ctv/place.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/place.log; exit 1; }
	@grep -h "^place:\|^tns\|^worst" $(BUILD)/logs/place.log

$(BUILD)/placed.v: $(BUILD)/placed.def

clock: $(BUILD)/clocked.def

# The tree is judged before routing: clock-pin slew and the spread of the
# core_clk port registers' arrivals, at each corner in each mode, on
# placement estimates.
CLOCK_MODES   := func shift capture mbist
CLOCK_CORNERS := SS TT FF

$(BUILD)/clocked.def: $(BUILD)/clock.sha256 $(BUILD)/placed.def
	$(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/clock.log flow/ctv/clock.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/clock.log; exit 1; }
	@grep -h "^clock:" $(BUILD)/logs/clock.log
	@rm -f $(BUILD)/reports/clock_tree_*.rpt
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do echo $$mode $$corner; done; done \
		| xargs -P 3 -n 2 sh -c 'CLOCK_REPORT_MODE=$$0 CLOCK_REPORT_CORNER=$$1 $(LAYOUT) $(LAYOUT_LOG) \
			$(BUILD)/logs/clock_report_$$0_$$1.log flow/ctv/clock_report.tcl > /dev/null \
			|| { tail -20 $(BUILD)/logs/clock_report_$$0_$$1.log; exit 1; }'
	@grep -h "^clock_tree" $(BUILD)/reports/clock_tree_*.rpt

route: $(BUILD)/routed.def

$(BUILD)/routed.def: $(BUILD)/route.sha256 $(BUILD)/clocked.def
	$(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/route.log flow/ctv/route.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/route.log; exit 1; }
	@grep -h "^global_route:\|violations are left" $(BUILD)/logs/route.log || true

eco: $(BUILD)/eco.def

$(BUILD)/eco.def: $(BUILD)/eco.sha256 $(BUILD)/routed.def
	$(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/eco.log flow/ctv/eco.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/eco.log; exit 1; }
	@grep -h "^eco:" $(BUILD)/logs/eco.log

# Hold at FF is repaired again with the fast corner alone, as sign-off
# times it.
hold: $(BUILD)/hold.def

$(BUILD)/hold.def: $(BUILD)/hold.sha256 $(BUILD)/eco.def
	$(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/hold.log flow/ctv/hold.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/hold.log; exit 1; }
	@grep -h "^hold:" $(BUILD)/logs/hold.log

# Nets whose pins break a slew limit after the ECO are routed again.
reroute: $(BUILD)/reroute.def

$(BUILD)/reroute.def: $(BUILD)/reroute.sha256 $(BUILD)/hold.def
	$(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/reroute.log flow/ctv/reroute.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/reroute.log; exit 1; }
	@grep -h "^reroute:" $(BUILD)/logs/reroute.log

# The final stage writes the sign-off DEF and netlist, and the GDS merged
# from the cell layouts by KLayout.
final: $(BUILD)/final/$(TOP).gds

$(BUILD)/final/$(TOP).gds: $(BUILD)/final.sha256 $(BUILD)/reroute.def
	@mkdir -p $(BUILD)/final
	$(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/final.log flow/ctv/final.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/final.log; exit 1; }
	for corner in slow fast; do \
		FINAL_CORNER=$$corner $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/final_$$corner.log flow/ctv/final.tcl > /dev/null \
			|| { tail -20 $(BUILD)/logs/final_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/lib/gds.py --def $(BUILD)/final/$(TOP).def --platform $(PLATFORM_DIR) \
		--out $@ > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

# The picture is drawn at three times its width, because the viewer leaves
# out cells smaller than a pixel, and then scaled down to 16 colours.
picture: $(PICTURE)

$(PICTURE): $(BUILD)/final/$(TOP).gds flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(BUILD)/routed_large.png \
		PICTURE_WIDTH=$$(( 3 * $(PICTURE_WIDTH) )) \
		openroad -no_init -no_splash -exit -threads 4 -log $(BUILD)/logs/picture.log flow/lib/picture.tcl > /dev/null
	magick $(BUILD)/routed_large.png -resize $(PICTURE_WIDTH)x -colors 16 $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(BUILD)/floorplan_large.png \
		PICTURE_WIDTH=$$(( 3 * $(PICTURE_WIDTH) )) PICTURE_WIRES=0 \
		openroad -no_init -no_splash -exit -threads 4 -log $(BUILD)/logs/picture_floorplan.log flow/lib/picture.tcl > /dev/null
	magick $(BUILD)/floorplan_large.png -resize $$(( $(PICTURE_WIDTH) / 2 ))x -colors 16 $(FLOORPLAN_PICTURE)

# --------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------

# Rewrites the committed feed points from the present floorplan
bumps: $(BUILD)/floorplan.def
	BUMPS_FILE=signoff/ctv_bumps.toml $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/bumps.log flow/lib/bumps.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/bumps.log; exit 1; }

$(BUILD)/ctv_bumps.toml: $(BUILD)/floorplan.def flow/lib/bumps.tcl
	BUMPS_FILE=$@ $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/bumps.log flow/lib/bumps.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/bumps.log; exit 1; }

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

early: $(BUILD)/placed.def
	signoff run -j 4 signoff/ctv.toml --early $(BUILD)/placed.def

checks: $(BUILD)/placed.def $(BUILD)/ctv_bumps.toml check-cases
	@cmp -s $(BUILD)/ctv_bumps.toml signoff/ctv_bumps.toml \
		|| { echo "signoff/ctv_bumps.toml is not the one this floorplan gives: run make bumps"; exit 1; }
	python3 scripts/check_floorplan.py --setup flow/ctv/setup.tcl --floorplan $(BUILD)/floorplan.def \
		--placed $(BUILD)/placed.def --bumps signoff/ctv_bumps.toml

# Each case holds one fault, and its name starts with the rule that must
# report it
check-cases:
	sh scripts/run_cases.sh

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# The project's own checks of the final layout, beside the sign-off command
own-checks: $(BUILD)/final/$(TOP).gds check-cases
	python3 scripts/check_netlist.py --def $(FINAL_DEF) --pending signoff/pending
	python3 scripts/check_route.py --reports $(BUILD)/reports --pending signoff/pending
	python3 scripts/check_chains.py --chains $(CHAINS) --netlist $(FINAL_V) --def $(FINAL_DEF)
	python3 scripts/check_scan_wiring.py --def $(FINAL_DEF) --chains $(CHAINS)
	$(MAKE) gate-reset gate-mbist gate-scan gate-cases GATE_NETLIST=$(FINAL_V)
	@cmp -s $(CHAINS) handoff/ctv_scan_chains.txt \
		|| { echo "handoff/ctv_scan_chains.txt is not the one this layout gives"; exit 1; }

# The hand-off views and the committed chain file are built by the handoff
# rule of flow/handoff.mk.

# Hold margins of the crossings if the tester pulsed the three clocks
# together in capture (the plan, section 12.1, pulses one at a time)
capture-check: $(BUILD)/routed.def
	$(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/capture_check.log flow/ctv/capture_check.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/capture_check.log; exit 1; }
	@cat $(BUILD)/reports/capture_crossings.rpt

# Worst setup at SS and hold at FF on the ports of each clock, in func,
# from the hand-off SPEF (integration notes, section 8): after make handoff
port-timing: $(BUILD)/final/$(TOP).gds
	@for corner in SS FF; do \
		PORT_CORNER=$$corner $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/port_timing_$$corner.log flow/ctv/port_timing.tcl > /dev/null \
			|| { tail -20 $(BUILD)/logs/port_timing_$$corner.log; exit 1; }; \
		cat $(BUILD)/reports/port_timing_$$corner.rpt; \
	done

# The whole sign-off run (about 5.5 hours at -j 6) writes its figures to
# runs/signoff.csv; the own checks follow it.
# The release run (make release, as long again) runs every check under the
# release bars, where nothing may be open, and compares its figures with the
# committed runs/signoff.csv; signoff refuses --record there, so the record
# comes from an earlier make signoff on the same layout.
SIGNOFF_JOBS  ?= 6
signoff: $(BUILD)/final/$(TOP).gds
	signoff run signoff/ctv.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) own-checks

release: $(BUILD)/final/$(TOP).gds
	signoff run signoff/ctv.toml -j $(SIGNOFF_JOBS) --release
	$(MAKE) own-checks

clean:
	rm -rf $(BUILD)
