# ==========================================================================
# model.mk: Murphi protocol model checks
# ==========================================================================

MODEL_SRC     := model/murphi
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODELS        := ctv_messages ctv_cache_pipeline

# Deadlock is checked by the liveness properties. A finished run has no
# enabled rule, which the default deadlock check would report.
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off

.PHONY: model

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.run
	@$< > $@.part 2>&1 || { grep -v "explored in" $@.part | tail -60; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@grep -h "No error found\|states, .* rules fired" $@ | sed 's/^[[:space:]]*/$*: /'
