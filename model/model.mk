# MODEL CHECKING
# Runs outside CI. Each run is limited to five minutes and four threads.

BUILD ?= build
MODEL_OUT := $(BUILD)/model
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODEL_RUNS := credit pipeline_credit pipeline_state
MODEL_BROKEN := credit_split_sweep pipeline_lookup_without_push pipeline_no_state_history

.PHONY: model model-broken

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.pass)

model-broken: $(MODEL_BROKEN:%=$(MODEL_OUT)/%.fail)

# MODEL VARIANTS
# The pipeline model runs once per table. The broken variants each undo one
# part of the design and must fail.

$(MODEL_OUT)/credit.m: model/credit.m
	mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/pipeline_credit.m: model/pipeline.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  CREDIT_ONLY: .*/  CREDIT_ONLY: true;/' $< > $@

$(MODEL_OUT)/pipeline_state.m: model/pipeline.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  CREDIT_ONLY: .*/  CREDIT_ONLY: false;/' $< > $@

$(MODEL_OUT)/credit_split_sweep.m: model/credit.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  ATOMIC_SWEEP: .*/  ATOMIC_SWEEP: false;/' $< > $@

$(MODEL_OUT)/pipeline_lookup_without_push.m: $(MODEL_OUT)/pipeline_credit.m
	sed 's/^  LOOKUP_PUSH: .*/  LOOKUP_PUSH: false;/' $< > $@

$(MODEL_OUT)/pipeline_no_state_history.m: $(MODEL_OUT)/pipeline_state.m
	sed 's/^  STATE_HISTORY_DEPTH: .*/  STATE_HISTORY_DEPTH: 0;/' $< > $@

# CHECKER

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1 || { tail -n 40 $(MODEL_OUT)/$*.log; exit 1; }
	grep -A 3 'State Space Explored' $(MODEL_OUT)/$*.log
	touch $@

$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.bin
	timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1 || true
	grep -q 'error trace' $(MODEL_OUT)/$*.log || { echo "$*: no counterexample"; exit 1; }
	grep -m 1 -A 2 'error trace' $(MODEL_OUT)/$*.log | tail -n 1
	touch $@
