# Vector translation unit

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
MISS_ENTRIES ?= 8
THREADS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tools/equiv.mk
-include checks/checks.mk
-include eco/kit.mk
-include eco/eco.mk
-include flow/sram_clock.mk
-include handoff/views.mk

.PHONY: help test bench early signoff

help:
	@echo "make test      checks that CI runs (lock, design, bench, flow to placement, equivalence, early sign-off, kit update)"
	@echo "make bench     the testbench runs through the sign-off command"
	@echo "make model     the protocol models"
	@echo "make views     hand-off views of the ECO'd block into build/views; make check-views reads them back"
	@echo "make eco-all   the kit-update ECO of build/flow into build/eco, with timing before and after"
	@echo "make signoff   both levels from a clean checkout to GDS, both sign-offs, the own checks and the views"

# Both levels to GDS, both sign-offs, the own checks and the hand-off views
# The frozen design is built and signed off first, then the kit-update ECO on its database. Every part runs even
# when one fails, so that one run reports every miss. SIGNOFF_ARGS=--release applies the release bars.
ECO_CHECK_LAYOUT = CHECK_LAYOUT=$(BUILD)/eco/6_final.def SCAN_ODB=$(abspath $(BUILD)/eco/6_final.odb)
signoff:
	$(MAKE) final layout-picture NUM_CORES=$(THREADS)
	status=0; \
	signoff run signoff/vtu.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/vtu || status=1; \
	$(MAKE) -k checks check-port-clock || status=1; \
	$(MAKE) eco-all ECO_THREADS=$(THREADS) || status=1; \
	signoff run signoff/vtu_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/vtu_eco || status=1; \
	$(MAKE) -k check-banned check-eco-share check-slvt check-scan $(ECO_CHECK_LAYOUT) || status=1; \
	$(MAKE) views check-views || status=1; \
	exit $$status

# Run the testbench through the sign-off command
bench:
	signoff run signoff/vtu.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# Checks that CI runs on every landing, in order, stopping at the first failure
test:
	signoff run signoff/vtu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j 6
	$(MAKE) place
	$(MAKE) check-place
	$(MAKE) equiv
	signoff run signoff/vtu.toml --early $(BUILD)/flow/3_place.def --out $(BUILD)/signoff/early
	$(MAKE) check-floorplan check-floorplan-case
	$(MAKE) check-reset-state check-reset-state-case
	$(MAKE) check-utilization check-slvt check-cells check-scan
	$(MAKE) check-place-case check-utilization-case check-slvt-case check-cells-case check-scan-case
	$(MAKE) check-kit-update check-kit-update-case check-banned-case check-eco-share-case
