# Protocol models

MODEL_DIR := build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_NAMES := agent_protocol miss_pipeline

# Rules of the plan and wrong rules, each with the failure it must show
MODEL_COUNTEREXAMPLES := case1_lost case1_ownership early_window late_invalidate unmatchable_fill \
	case4_hold case4_hold_software case5_reset case5_reset_invalidate

.PHONY: model model-check model-counterexamples

model: model-check model-counterexamples
	@echo "model: PASS"

model-check: $(MODEL_NAMES:%=model-run-%)

model-counterexamples: $(MODEL_COUNTEREXAMPLES:%=model-cx-%)

$(MODEL_DIR):
	mkdir -p $@

# Check a model with the fixed rules
model-run-%: model/%.m | $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@echo "model: checking $*"
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@{ timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$*; echo $$? > $(MODEL_DIR)/$*.status; } 2>&1 | tee $(MODEL_DIR)/$*.log
	@status=$$(cat $(MODEL_DIR)/$*.status); \
	if [ "$$status" = 124 ]; then echo "model: $* FAIL (no result within $(MODEL_TIMEOUT) s)"; exit 1; fi; \
	if [ "$$status" != 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model: $* FAIL (see $(MODEL_DIR)/$*.log)"; exit 1; fi; \
	echo "model: $* pass"

# Counterexamples: a copy of the model with changed constants must fail with the given message.
# They run on one thread, so that the search finds the same shortest trace every time.
model-cx-case1_lost: CX_MODEL := miss_pipeline
model-cx-case1_lost: CX_EDIT := -e 's/^  PLAN_FREE_RULE: false;/  PLAN_FREE_RULE: true;/' \
	-e 's/^  DRAIN_CHECK: true;/  DRAIN_CHECK: false;/'
model-cx-case1_lost: CX_EXPECT := deadlock

model-cx-case1_ownership: CX_MODEL := miss_pipeline
model-cx-case1_ownership: CX_EDIT := -e 's/^  PLAN_FREE_RULE: false;/  PLAN_FREE_RULE: true;/' \
	-e 's/^  DRAIN_CHECK: true;/  DRAIN_CHECK: false;/'
model-cx-case1_ownership: CX_FLAGS := --deadlock-detection off
model-cx-case1_ownership: CX_EXPECT := ownership: element took another page

model-cx-early_window: CX_MODEL := miss_pipeline
model-cx-early_window: CX_EDIT := -e 's/^  EARLY_WINDOW: false;/  EARLY_WINDOW: true;/'
model-cx-early_window: CX_EXPECT := window: a lookup that read before the fill write

model-cx-late_invalidate: CX_MODEL := miss_pipeline
model-cx-late_invalidate: CX_EDIT := -e 's/^  LATE_INVALIDATE: false;/  LATE_INVALIDATE: true;/' \
	-e 's/^  WINDOW_EXTRA: 0;/  WINDOW_EXTRA: 4;/'
model-cx-late_invalidate: CX_EXPECT := stale way left in the cache

model-cx-unmatchable_fill: CX_MODEL := miss_pipeline
model-cx-unmatchable_fill: CX_EDIT := -e 's/^  WRITE_UNMATCHABLE_FILL: false;/  WRITE_UNMATCHABLE_FILL: true;/'
model-cx-unmatchable_fill: CX_EXPECT := stale way left in the cache

model-cx-case4_hold: CX_MODEL := agent_protocol
model-cx-case4_hold: CX_EDIT := -e 's/^  PLAN_HOLD_INVALIDATE: false;/  PLAN_HOLD_INVALIDATE: true;/' \
	-e 's/^  SOFTWARE_INVALIDATES: true;/  SOFTWARE_INVALIDATES: false;/'
model-cx-case4_hold: CX_EXPECT := deadlock: no message can move

model-cx-case4_hold_software: CX_MODEL := agent_protocol
model-cx-case4_hold_software: CX_EDIT := -e 's/^  PLAN_HOLD_INVALIDATE: false;/  PLAN_HOLD_INVALIDATE: true;/'
model-cx-case4_hold_software: CX_EXPECT := deadlock: no message can move

model-cx-case5_reset: CX_MODEL := agent_protocol
model-cx-case5_reset: CX_EDIT := -e 's/^  PLAN_RESET: false;/  PLAN_RESET: true;/' \
	-e 's/^  AGENT_INVALIDATES: true;/  AGENT_INVALIDATES: false;/'
model-cx-case5_reset: CX_EXPECT := fill from before the core reset reached a new miss

model-cx-case5_reset_invalidate: CX_MODEL := agent_protocol
model-cx-case5_reset_invalidate: CX_EDIT := -e 's/^  PLAN_RESET: false;/  PLAN_RESET: true;/'
model-cx-case5_reset_invalidate: CX_EXPECT := unexpected acknowledgement

model-cx-%: | $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@echo "model: counterexample $* ($(CX_MODEL), expecting \"$(CX_EXPECT)\")"
	@sed $(CX_EDIT) model/$(CX_MODEL).m > $(MODEL_DIR)/$*.m
	@if cmp -s model/$(CX_MODEL).m $(MODEL_DIR)/$*.m; then echo "model: $* FAIL (no constant changed)"; exit 1; fi
	@$(RUMUR) --quiet --threads 1 --pack-state off $(CX_FLAGS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	if [ $$status = 0 ]; then echo "model: $* FAIL (the rule passed)"; exit 1; fi; \
	if ! grep -q "$(CX_EXPECT)" $(MODEL_DIR)/$*.log; then \
	  echo "model: $* FAIL (status $$status without the expected message, see $(MODEL_DIR)/$*.log)"; exit 1; fi; \
	grep -m 1 -A 2 "error trace for" $(MODEL_DIR)/$*.log | tail -n 1; \
	echo "model: $* fails as expected, trace in $(MODEL_DIR)/$*.log"
