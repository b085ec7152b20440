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
-include patches/patches.mk
-include eco/vtu_token_eco/token.mk
-include eco/vtu_token_eco/bench.mk

.PHONY: help test test-vtu test-vtu_miss16 test-vtu_1125 test-vtu_1125_compact test-vtu_token_eco bench early signoff \
  signoff-frozen signoff-eco signoff-token signoff-miss16 signoff-grade

help:
	@echo "make test      checks that CI runs on every level (lock, design, bench, flow to placement, equivalence,"
	@echo "               early sign-off, kit update, the derivatives' patches)"
	@echo "make bench     the testbench runs through the sign-off command"
	@echo "make model     the protocol models"
	@echo "make final     a level to GDS; LEVEL=vtu (release 1.0, the default), vtu_miss16, vtu_1125 or"
	@echo "               vtu_1125_compact"
	@echo "make views     hand-off views of a level; make check-views reads them back"
	@echo "make eco-all   the kit-update ECO of build/flow into build/eco, with timing before and after"
	@echo "make token-eco-all"
	@echo "               the reset-token ECO of build/eco into build/vtu_token_eco/eco"
	@echo "make signoff   every level from a clean checkout to GDS, the sign-offs, the own checks and the views"

# Every level to GDS, the sign-offs, the own checks and the hand-off views
# Three chains run side by side, since no chain needs another's database: the frozen design, the kit-update ECO
# on its database and the reset-token ECO on the kit-update ECO's; the 16-entry derivative on the updated kit; and
# its 1.125 GHz grade, then the grade's compact outline, which places the grade's netlist. The derived kit files,
# the derivatives' RTL copies and the cell models are made first. Each chain runs every part even when one fails,
# so that one run reports every miss. SIGNOFF_ARGS=--release applies the release bars. The flows keep THREADS (8),
# the count at which the released levels were built, so that they rebuild byte for byte, and the reset-token ECO
# its own six.
# No more than two sign-offs run at once, on seven threads each, because three took all 48 GB and the kernel
# stopped one. The frozen design's chain holds one slot, and the derivative's and the grade's chains take turns
# on the other.
SIGNOFF_THREADS ?= 7
SIGNOFF_SLOT_FROZEN := 1
SIGNOFF_SLOT_DERIVED := 2
ECO_CHECK_LAYOUT = CHECK_LAYOUT=$(BUILD)/eco/6_final.def SCAN_ODB=$(abspath $(BUILD)/eco/6_final.odb)
MISS16 = LEVEL=vtu_miss16
MISS16_FINAL = ECO_FINAL_DEF=$(abspath $(BUILD)/vtu_miss16/flow/6_final.def)
GRADE = LEVEL=vtu_1125
GRADE_FINAL = ECO_FINAL_DEF=$(abspath $(BUILD)/vtu_1125/flow/6_final.def)
COMPACT = LEVEL=vtu_1125_compact
COMPACT_FINAL = ECO_FINAL_DEF=$(abspath $(BUILD)/vtu_1125_compact/flow/6_final.def)
TOKEN = LEVEL=vtu_token_eco
signoff_run = mkdir -p $(BUILD)/signoff && flock $(BUILD)/signoff/.slot$(1) signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
signoff:
	$(MAKE) kit-update derivative-rtl $(CELL_MODELS)/done
	$(MAKE) -j3 signoff-frozen signoff-miss16 signoff-grade

signoff-frozen:
	status=0; \
	$(MAKE) final layout-picture NUM_CORES=$(THREADS) || status=1; \
	$(call signoff_run,$(SIGNOFF_SLOT_FROZEN)) signoff/vtu.toml --out $(BUILD)/signoff/vtu || status=1; \
	$(MAKE) -k checks check-port-clock || status=1; \
	$(MAKE) eco-all ECO_THREADS=$(THREADS) || status=1; \
	$(MAKE) token-eco-all || status=1; \
	$(MAKE) synth-netlist $(TOKEN) NUM_CORES=$(THREADS) || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) signoff-token || status=1; \
	exit $$status

signoff-eco:
	status=0; \
	$(call signoff_run,$(SIGNOFF_SLOT_FROZEN)) signoff/vtu_eco.toml --out $(BUILD)/signoff/vtu_eco || status=1; \
	$(MAKE) -k check-banned check-eco-share check-slvt check-scan $(ECO_CHECK_LAYOUT) || status=1; \
	$(MAKE) views check-views || status=1; \
	exit $$status

signoff-token:
	status=0; \
	$(call signoff_run,$(SIGNOFF_SLOT_FROZEN)) signoff/vtu_token_eco.toml --out $(BUILD)/signoff/vtu_token_eco || status=1; \
	$(MAKE) -k token-checks equiv-token || status=1; \
	$(MAKE) -k check-reset-state check-reset-token check-reset-bound check-reset-bound-case $(TOKEN) || status=1; \
	$(MAKE) views check-views $(TOKEN) || status=1; \
	exit $$status

signoff-miss16:
	status=0; \
	$(MAKE) final layout-picture $(MISS16) NUM_CORES=$(THREADS) || status=1; \
	$(call signoff_run,$(SIGNOFF_SLOT_DERIVED)) signoff/vtu_miss16.toml --out $(BUILD)/signoff/vtu_miss16 || status=1; \
	$(MAKE) -k checks check-port-clock check-banned $(MISS16) $(MISS16_FINAL) || status=1; \
	$(MAKE) views check-views $(MISS16) || status=1; \
	exit $$status

signoff-grade:
	status=0; \
	$(MAKE) final layout-picture $(GRADE) NUM_CORES=$(THREADS) || status=1; \
	$(call signoff_run,$(SIGNOFF_SLOT_DERIVED)) signoff/vtu_1125.toml --out $(BUILD)/signoff/vtu_1125 || status=1; \
	$(MAKE) -k checks check-port-clock check-banned $(GRADE) $(GRADE_FINAL) || status=1; \
	$(MAKE) views check-views $(GRADE) || status=1; \
	$(MAKE) final layout-picture $(COMPACT) NUM_CORES=$(THREADS) || status=1; \
	$(call signoff_run,$(SIGNOFF_SLOT_DERIVED)) signoff/vtu_1125_compact.toml --out $(BUILD)/signoff/vtu_1125_compact || status=1; \
	$(MAKE) -k checks check-port-clock check-banned $(COMPACT) $(COMPACT_FINAL) || status=1; \
	$(MAKE) views check-views $(COMPACT) || status=1; \
	exit $$status

# Run the testbench through the sign-off command
bench:
	signoff run signoff/vtu.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# Checks that CI runs on every landing
# Each level's checks run in chains side by side, each chain in order and stopping at its first failure: the
# sign-off's function checks with the RTL checks, the flow to placement with the checks of the placed design, and
# for the 16-entry derivative the proofs of its patches. What chains share is made once, as a prerequisite of the
# chains that read it: the derived kit files, which the derivatives' flows and sign-off configurations read; the
# netlist of vtu, which the patch proof also takes as its released side; the placed database of vtu; and the
# grade's netlist, which the compact outline places too. The derivatives' RTL copies and the cell models are made
# first. The speed grade's RTL is that of vtu_miss16, so its coverage and mutants are left to its whole sign-off.
# The compact outline has the grade's RTL, so its bench is the grade's.
TEST_JOBS ?= 14
TEST_CHAINS := test-vtu-bench test-vtu-layout test-vtu-kit test-vtu_miss16-bench test-vtu_miss16-patches \
  test-vtu_miss16-layout test-vtu_1125-bench test-vtu_1125-layout test-vtu_1125_compact-layout \
  test-vtu_token_eco-bench test-vtu_token_eco-layout
.PHONY: $(TEST_CHAINS) test-kit-update test-vtu-synthesis test-vtu-placement test-grade-synthesis

test:
	$(MAKE) derivative-rtl $(CELL_MODELS)/done
	$(MAKE) -j$(TEST_JOBS) --output-sync=recurse test-vtu test-vtu_miss16 test-vtu_1125 test-vtu_1125_compact \
	  test-vtu_token_eco

test-vtu: test-vtu-bench test-vtu-layout test-vtu-kit
test-vtu_miss16: test-vtu_miss16-bench test-vtu_miss16-patches test-vtu_miss16-layout
test-vtu_1125: test-vtu_1125-bench test-vtu_1125-layout
test-vtu_1125_compact: test-vtu_1125_compact-layout
test-vtu_token_eco: test-vtu_token_eco-bench test-vtu_token_eco-layout

# Shared inputs
test-kit-update:
	$(MAKE) kit-update

test-vtu-synthesis:
	$(MAKE) synth-netlist NUM_CORES=8

test-vtu-placement: test-vtu-synthesis
	$(MAKE) place NUM_CORES=8

test-grade-synthesis: test-kit-update
	$(MAKE) synth-netlist $(GRADE) NUM_CORES=8

# vtu
test-vtu-bench:
	signoff run signoff/vtu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j 6
	$(MAKE) check-reset-state check-reset-state-case check-tag-page-size check-tag-page-size-case

test-vtu-layout: test-vtu-placement
	$(MAKE) check-place
	$(MAKE) equiv
	signoff run signoff/vtu.toml --early $(BUILD)/flow/3_place.def --out $(BUILD)/signoff/early
	$(MAKE) check-floorplan check-floorplan-case
	$(MAKE) check-utilization check-slvt check-cells check-scan
	$(MAKE) check-place-case check-utilization-case check-slvt-case check-cells-case check-scan-case

test-vtu-kit: test-kit-update
	$(MAKE) check-kit-update check-kit-update-case check-banned-case check-eco-share-case

# vtu_miss16
test-vtu_miss16-bench: test-kit-update derivative-rtl
	signoff run signoff/vtu_miss16.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_miss16 -j 6
	$(MAKE) check-reset-state check-tag-page-size $(MISS16)

test-vtu_miss16-patches: test-vtu-synthesis
	$(MAKE) check-miss-entries-case
	$(MAKE) equiv-patch equiv-patch-case

test-vtu_miss16-layout: test-kit-update
	$(MAKE) place $(MISS16) NUM_CORES=4
	$(MAKE) check-place $(MISS16)
	$(MAKE) equiv $(MISS16)
	signoff run signoff/vtu_miss16.toml --early $(BUILD)/vtu_miss16/flow/3_place.def --out $(BUILD)/signoff/early_miss16
	$(MAKE) check-floorplan check-utilization check-slvt check-cells check-scan $(MISS16)

# vtu_1125
test-vtu_1125-bench: test-kit-update derivative-rtl
	signoff run signoff/vtu_1125.toml --only lock,design,bench --out $(BUILD)/signoff/ci_1125 -j 3
	$(MAKE) equiv-patch1125 EQUIV_THREADS=2
	$(MAKE) check-reset-state check-tag-page-size $(GRADE)

test-vtu_1125-layout: test-grade-synthesis
	$(MAKE) place $(GRADE) NUM_CORES=3
	$(MAKE) check-place $(GRADE)
	$(MAKE) equiv $(GRADE) EQUIV_THREADS=2
	signoff run signoff/vtu_1125.toml --early $(BUILD)/vtu_1125/flow/3_place.def --out $(BUILD)/signoff/early_1125
	$(MAKE) check-floorplan check-utilization check-slvt check-cells check-scan $(GRADE)

# vtu_1125_compact
test-vtu_1125_compact-layout: test-grade-synthesis
	$(MAKE) place $(COMPACT) NUM_CORES=3
	$(MAKE) check-place $(COMPACT)
	$(MAKE) equiv $(COMPACT) EQUIV_THREADS=2
	signoff run signoff/vtu_1125_compact.toml --early $(BUILD)/vtu_1125_compact/flow/3_place.def \
	  --out $(BUILD)/signoff/early_1125_compact
	$(MAKE) check-floorplan check-utilization check-slvt check-cells check-scan $(COMPACT)
	$(MAKE) check-utilization-outline-case check-floorplan-outline-case $(COMPACT)

# vtu_token_eco
# The level's netlist is vtu_eco's with the ECO's netlist script run on it. CI runs that script on the database
# that vtu's chain places, so that a patch that breaks the script's queries fails here.
test-vtu_token_eco-bench: test-kit-update derivative-rtl
	signoff run signoff/vtu_token_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_token -j 6
	$(MAKE) token-bench-old
	$(MAKE) check-reset-state check-reset-token check-reset-token-case $(TOKEN)

test-vtu_token_eco-layout: test-vtu-placement test-kit-update
	$(MAKE) synth-netlist $(TOKEN) NUM_CORES=4
	$(MAKE) token-ci token-ci-case
	$(MAKE) check-reset-bound check-reset-bound-case $(TOKEN) RESET_BOUND_ODB=$(abspath $(BUILD)/vtu_token_eco/ci/3_place.odb)
