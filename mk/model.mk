# Protocol models, checked with Rumur outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# pipeline.m runs in three configurations, each set by its constants
PIPELINE_RUNS := pipeline_syn pipeline_open pipeline_flows
PIPELINE_OPEN := -e 's/^  SCENARIO : 1;/  SCENARIO : 2;/' -e 's/^  STEP : 1;/  STEP : 2;/'

MODEL_RUNS := messages $(PIPELINE_RUNS)

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)
	@grep -H " states, " $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/messages.m: $(MODEL_SOURCE)/messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline_syn.m: $(MODEL_SOURCE)/pipeline.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline_open.m: $(MODEL_SOURCE)/pipeline.m
	mkdir -p $(@D)
	sed $(PIPELINE_OPEN) -e 's/^  BEATS : 3;/  BEATS : 4;/' $< > $@

$(MODEL_BUILD)/pipeline_flows.m: $(MODEL_SOURCE)/pipeline.m
	mkdir -p $(@D)
	sed $(PIPELINE_OPEN) -e 's/^  FLOWS : 1;/  FLOWS : 2;/' $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier finishes in time and reports no error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 30 $(MODEL_BUILD)/$*.log; echo "model $* failed or timed out"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model $* gave no verdict"; exit 1; }
	touch $@
