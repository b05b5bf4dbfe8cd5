# ==========================================================================
# gatesim.mk: four-state gate-level runs of the netlist
# ==========================================================================

GATE_NETLIST ?= $(BUILD)/placed.v
GATE_CHAINS  ?= $(BUILD)/scan_chains.txt
GATE_DIR     ?= $(BUILD)/gate/poppy

# The netlist starts from X in the kit's cell models. Specify blocks are left
# out, because the netlist carries no delays and their zero-delay timing
# checks only add events.
GATE_SIM = poppy sim -nospecify --threads 4 --top ctv_gate_tb

# The fault run needs a stuck bit in lane 1's high staging macro, number 3
GATE_FAULT        = '+sram_fault=lane[1].u_lane.u_stage_hi' +sram_fault_addr=77
GATE_FAULT_REPORT = macro 3 (lane 1 staging high half

.PHONY: gate-reset gate-mbist gate-scan gate-cases

# --------------------------------------------------------------------------
# Source lists
# --------------------------------------------------------------------------

$(GATE_DIR)/files.f: $(GATE_NETLIST) scripts/gate_sim.py
	@mkdir -p $(GATE_DIR)
	python3 scripts/gate_sim.py --work $(GATE_DIR) files --netlist $(GATE_NETLIST) > /dev/null

$(GATE_DIR)/scan.f: $(GATE_NETLIST) $(GATE_CHAINS) scripts/gate_sim.py
	@mkdir -p $(GATE_DIR)
	python3 scripts/gate_sim.py --work $(GATE_DIR) files --netlist $(GATE_NETLIST) \
		--chains $(GATE_CHAINS) > /dev/null

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

gate-reset: $(GATE_DIR)/files.f
	$(GATE_SIM) -f $< +mode=reset > $(GATE_DIR)/reset.log 2>&1 \
		|| { tail -20 $(GATE_DIR)/reset.log; exit 1; }
	@grep "^PASS" $(GATE_DIR)/reset.log

gate-mbist: $(GATE_DIR)/files.f
	$(GATE_SIM) -f $< +mode=mbist > $(GATE_DIR)/mbist.log 2>&1 \
		|| { tail -20 $(GATE_DIR)/mbist.log; exit 1; }
	@grep "^FIGURE\|^PASS" $(GATE_DIR)/mbist.log

gate-scan: $(GATE_DIR)/files.f $(GATE_DIR)/scan.f
	$(GATE_SIM) -f $(GATE_DIR)/files.f -f $(GATE_DIR)/scan.f +mode=scan > $(GATE_DIR)/scan.log 2>&1 \
		|| { grep "^chain\|^FAIL" $(GATE_DIR)/scan.log; exit 1; }
	@grep "^PASS" $(GATE_DIR)/scan.log

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Each gate_unreset case drives the output named after the prefix from a
# flop without reset, and must fail on that output alone. The fault run of
# the netlist must fail on the macro holding the stuck bit.
gate-cases: $(GATE_DIR)/files.f
	@for case in tests/cases/gate_unreset_*.v; do \
		output=$$(basename $$case .v | sed 's/^gate_unreset_//'); \
		work=$(GATE_DIR)/$$(basename $$case .v); \
		mkdir -p $$work; \
		python3 scripts/gate_sim.py --work $$work files --netlist $$case > /dev/null || exit 1; \
		$(GATE_SIM) -f $$work/files.f +mode=reset > $$work/reset.log 2>&1; \
		status=$$?; \
		unknown=$$(grep "ERROR .* is unknown" $$work/reset.log); \
		if [ $$status -ne 0 ] && [ "$$(echo "$$unknown" | wc -l)" -eq 1 ] \
			&& echo "$$unknown" | grep -q "ERROR $$output is unknown"; then \
			echo "$$case: fails as it must: $${unknown#*ERROR }"; \
		else \
			echo "$$case: the reset run did not report $$output alone"; tail -5 $$work/reset.log; exit 1; \
		fi; \
	done
	@$(GATE_SIM) -f $(GATE_DIR)/files.f +mode=mbist $(GATE_FAULT) > $(GATE_DIR)/mbist_fault.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "ERROR $(GATE_FAULT_REPORT)" $(GATE_DIR)/mbist_fault.log; then \
		echo "$(GATE_NETLIST) with a stuck bit: fails as it must: $$(grep -m1 'ERROR macro' $(GATE_DIR)/mbist_fault.log | sed 's/.*ERROR //')"; \
	else \
		echo "$(GATE_NETLIST) with a stuck bit: the MBIST run did not report $(GATE_FAULT_REPORT)"; \
		tail -5 $(GATE_DIR)/mbist_fault.log; exit 1; \
	fi
