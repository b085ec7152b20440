# Protocol models

MODEL_DIR := build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_NAMES := agent_protocol miss_pipeline

# Models of released levels, which must pass too
MODEL_VARIANTS := agent_protocol_released

# Rules of the plan and wrong rules, each with the failure it must show
MODEL_COUNTEREXAMPLES := case1_lost case1_ownership early_window late_invalidate unmatchable_fill \
	case4_hold case4_hold_software case5_reset case5_reset_invalidate \
	token_off token_off_fill token_bound answer_by_token apb_reset_token both_resets_agent

.PHONY: model model-check model-counterexamples

model: model-check model-counterexamples
	@echo "model: PASS"

model-check: $(MODEL_NAMES:%=model-run-%) $(MODEL_VARIANTS:%=model-variant-%)

model-counterexamples: $(MODEL_COUNTEREXAMPLES:%=model-cx-%)

$(MODEL_DIR):
	mkdir -p $@

# Build and run a verifier, which must find no error
define model_verify
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_DIR)/$*.c $(1)
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@{ timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$*; echo $$? > $(MODEL_DIR)/$*.status; } 2>&1 | tee $(MODEL_DIR)/$*.log
	@status=$$(cat $(MODEL_DIR)/$*.status); \
	if [ "$$status" = 124 ]; then echo "model: $* FAIL (no result within $(MODEL_TIMEOUT) s)"; exit 1; fi; \
	if [ "$$status" != 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model: $* FAIL (see $(MODEL_DIR)/$*.log)"; exit 1; fi; \
	echo "model: $* pass"
endef

# Check a model with the fixed rules
model-run-%: model/%.m | $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@echo "model: checking $*"
	$(call model_verify,$<)

# The released levels lack the reset token, and their integration rule keeps the core out of reset while
# the unit waits for the notice answer
model-variant-agent_protocol_released: VARIANT_MODEL := agent_protocol
model-variant-agent_protocol_released: VARIANT_EDIT := -e 's/^  RESET_TOKEN: true;/  RESET_TOKEN: false;/' \
	-e 's/^  RESET_DURING_WAIT: true;/  RESET_DURING_WAIT: false;/'

# Check a copy of a model with changed constants
model-variant-%: | $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@echo "model: checking $* ($(VARIANT_MODEL) with changed constants)"
	@sed $(VARIANT_EDIT) model/$(VARIANT_MODEL).m > $(MODEL_DIR)/$*.m
	@if cmp -s model/$(VARIANT_MODEL).m $(MODEL_DIR)/$*.m; then echo "model: $* FAIL (no constant changed)"; exit 1; fi
	$(call model_verify,$(MODEL_DIR)/$*.m)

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
model-cx-case5_reset_invalidate: CX_EXPECT := data: acknowledgement of an invalidate taken as done at a notice

model-cx-token_off: CX_MODEL := agent_protocol
model-cx-token_off: CX_EDIT := -e 's/^  RESET_TOKEN: true;/  RESET_TOKEN: false;/'
model-cx-token_off: CX_EXPECT := data: acknowledgement of an invalidate taken as done at a notice

model-cx-token_off_fill: CX_MODEL := agent_protocol
model-cx-token_off_fill: CX_EDIT := -e 's/^  RESET_TOKEN: true;/  RESET_TOKEN: false;/' \
	-e 's/^  AGENT_INVALIDATES: true;/  AGENT_INVALIDATES: false;/'
model-cx-token_off_fill: CX_EXPECT := unexpected fill: no waiting miss

model-cx-token_bound: CX_MODEL := agent_protocol
model-cx-token_bound: CX_EDIT := -e 's/^  RESET_BOUND: true;/  RESET_BOUND: false;/'
model-cx-token_bound: CX_EXPECT := data: acknowledgement of an invalidate taken as done at a notice

model-cx-answer_by_token: CX_MODEL := agent_protocol
model-cx-answer_by_token: CX_EDIT := -e 's/^  ANSWER_BY_TOKEN: false;/  ANSWER_BY_TOKEN: true;/'
model-cx-answer_by_token: CX_EXPECT := ownership: a notice answer was taken as a fill

model-cx-apb_reset_token: CX_MODEL := agent_protocol
model-cx-apb_reset_token: CX_EDIT := -e 's/^  APB_RESET_CLEARS_TOKEN: false;/  APB_RESET_CLEARS_TOKEN: true;/'
model-cx-apb_reset_token: CX_EXPECT := deadlock: no message can move

model-cx-both_resets_agent: CX_MODEL := agent_protocol
model-cx-both_resets_agent: CX_EDIT := -e 's/^  BOTH_RESETS_KEEP_AGENT: false;/  BOTH_RESETS_KEEP_AGENT: true;/'
model-cx-both_resets_agent: CX_EXPECT := data: acknowledgement of an invalidate taken as done at a notice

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
