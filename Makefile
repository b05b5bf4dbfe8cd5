# ==========================================================================
# Makefile: ctv build from RTL through placement
# ==========================================================================

TOP     := ctv
BUILD   ?= build/ctv
SDC     := constraints/ctv_func.sdc

include tools/tools.mk
include model/model.mk

.DEFAULT_GOAL := all

RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_LIB    := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/report.tcl
FLOORPLAN   := flow/ctv/setup.tcl flow/ctv/floorplan.tcl flow/ctv/macros.tcl flow/ctv/pins.tcl flow/ctv/pdn.tcl
PLACE       := flow/ctv/setup.tcl flow/ctv/place.tcl

PICTURE       := runs/ctv_placed.png
PICTURE_WIDTH := 1200

export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan place picture early bumps checks check-cases equiv model clean FORCE

all: place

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

# The picture is drawn at three times its width, because the viewer leaves
# out cells smaller than a pixel, and then scaled down to 16 colours.
picture: $(PICTURE)

$(PICTURE): $(BUILD)/placed.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/placed.def PICTURE_FILE=$(BUILD)/placed_large.png \
		PICTURE_WIDTH=$$(( 3 * $(PICTURE_WIDTH) )) \
		openroad -no_init -no_splash -exit -threads 4 -log $(BUILD)/logs/picture.log flow/lib/picture.tcl > /dev/null
	magick $(BUILD)/placed_large.png -resize $(PICTURE_WIDTH)x -colors 16 $@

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
	@mkdir -p $(BUILD)
	@for case in tests/cases/*.def tests/cases/*.toml; do \
		rule=$$(basename $$case | cut -d_ -f1); \
		case $$case in *.def) input="--placed $$case";; *) input="--bumps $$case";; esac; \
		python3 scripts/check_floorplan.py --setup flow/ctv/setup.tcl $$input > $(BUILD)/check_case.log 2>&1; \
		if grep -q "^FAIL $$rule:" $(BUILD)/check_case.log; then \
			echo "$$case: fails as it must: $$(grep -m1 "^FAIL $$rule:" $(BUILD)/check_case.log)"; \
		else \
			echo "$$case: the floorplan check did not report its $$rule fault"; exit 1; \
		fi; \
	done

clean:
	rm -rf $(BUILD)
