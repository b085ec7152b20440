# Reset-token ECO

TOKEN_LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
ifeq ($(origin eco_layout),undefined)
include $(TOKEN_LAYOUT_ROOT)/tools/eco_stage.mk
endif
ifeq ($(origin ECO_VARIABLES),undefined)
include $(TOKEN_LAYOUT_ROOT)/eco/eco.mk
endif

# Folders and settings
# The ECO starts from vtu_eco's hand-off database, which it never writes. Layout sessions keep to six threads.
TOKEN_LAYOUT_DIR := $(TOKEN_LAYOUT_ROOT)/eco/vtu_token_eco
TOKEN_LAYOUT_START := $(TOKEN_LAYOUT_ROOT)/build/eco
TOKEN_LAYOUT_BUILD := $(TOKEN_LAYOUT_ROOT)/build/vtu_token_eco/eco
TOKEN_LAYOUT_STAMPS := $(TOKEN_LAYOUT_BUILD)/stamps
TOKEN_LAYOUT_LOGS := $(TOKEN_LAYOUT_BUILD)/logs
TOKEN_LAYOUT_THREADS ?= 6
TOKEN_LAYOUT_MODES := func shift
TOKEN_LAYOUT_NETLIST := $(TOKEN_LAYOUT_DIR)/token_netlist.tcl
TOKEN_LAYOUT_TIMING = $(TOKEN_LAYOUT_DIR)/token_time.tcl $(ECO_DIR)/eco_time.tcl $(ECO_TIMING)
TOKEN_LAYOUT_REPORTS = $(foreach mode,$(TOKEN_LAYOUT_MODES),$(TOKEN_LAYOUT_BUILD)/$(1)_$(mode).rpt)

# Repair margins
# They are the flow's, which its configuration sets for the layout sessions, unless the make command line gives them.
token_layout_setting = $(shell sed -n 's/^export $(1) = //p' $(TOKEN_LAYOUT_ROOT)/flow/config.mk)
TOKEN_LAYOUT_SETUP_MARGIN := $(or $(ECO_SETUP_MARGIN),$(call token_layout_setting,ECO_SETUP_MARGIN))
TOKEN_LAYOUT_HOLD_MARGIN := $(or $(ECO_HOLD_MARGIN),$(call token_layout_setting,ECO_HOLD_MARGIN))

# Sessions of this ECO build in its own folder
$(TOKEN_LAYOUT_BUILD)/%: ECO_BUILD = $(TOKEN_LAYOUT_BUILD)
$(TOKEN_LAYOUT_BUILD)/%: ECO_THREADS = $(TOKEN_LAYOUT_THREADS)

.PHONY: token-eco-all token-before token-place token-route token-repair token-final
token-eco-all: $(TOKEN_LAYOUT_BUILD)/token_summary.rpt
token-before: $(foreach mode,$(TOKEN_LAYOUT_MODES),$(TOKEN_LAYOUT_BUILD)/before_$(mode).rpt)
token-place: $(TOKEN_LAYOUT_BUILD)/1_place.def
token-route: $(TOKEN_LAYOUT_BUILD)/2_route.def
token-repair: $(TOKEN_LAYOUT_BUILD)/3_repair.def
token-final: $(TOKEN_LAYOUT_BUILD)/6_final.def

# Add the delta and place it
$(TOKEN_LAYOUT_STAMPS)/place.sum: FORCE
	$(call content_stamp,$@,$(TOKEN_LAYOUT_START)/6_final.odb $(TOKEN_LAYOUT_NETLIST) \
	  $(TOKEN_LAYOUT_DIR)/token_place.tcl $(TOKEN_LAYOUT_DIR)/token_common.tcl $(ECO_KIT)/banned_cells.txt \
	  $(TOKEN_LAYOUT_ROOT)/flow/config.mk,$(TOOL_VERSIONS))

$(TOKEN_LAYOUT_BUILD)/1_place.def: $(TOKEN_LAYOUT_STAMPS)/place.sum
	@echo "token-place: adding the reset token to $(TOKEN_LAYOUT_START)/6_final.odb"
	@$(call eco_layout,$(TOKEN_LAYOUT_DIR)/token_place.tcl,$(TOKEN_LAYOUT_LOGS)/place.log,$(ECO_VARIABLES) \
	  ECO_INPUT=$(TOKEN_LAYOUT_START)/6_final.odb ECO_OUTPUT=$(TOKEN_LAYOUT_BUILD)/1_place.odb \
	  TOKEN_WATCH=$(TOKEN_LAYOUT_BUILD)/watch.txt)
	@grep "^token \(netlist\|place\)" $(TOKEN_LAYOUT_LOGS)/place.log

# Time the frozen layout on the watched paths
# The place stage writes the groups of paths that the delta reaches, and vtu_eco's own extraction, which is already
# on the updated rules, is read as it is.
$(TOKEN_LAYOUT_STAMPS)/time.sum: FORCE
	$(call content_stamp,$@,$(TOKEN_LAYOUT_TIMING) $(ECO_SDCS),$(TOOL_VERSIONS))

$(TOKEN_LAYOUT_BUILD)/before_%.rpt: $(TOKEN_LAYOUT_BUILD)/1_place.def $(TOKEN_LAYOUT_STAMPS)/time.sum
	@echo "token-before: timing $(TOKEN_LAYOUT_START)/6_final.odb in mode $*"
	@$(call eco_layout,$(TOKEN_LAYOUT_DIR)/token_time.tcl,$(TOKEN_LAYOUT_LOGS)/before_$*.log,$(ECO_VARIABLES) \
	  ECO_DB=$(TOKEN_LAYOUT_START)/6_final.odb ECO_SPEF=$(TOKEN_LAYOUT_START)/6_final.spef \
	  ECO_SDC=$(call ECO_SDC,$*) ECO_MODE=$* ECO_REPORT=$@ TOKEN_WATCH=$(TOKEN_LAYOUT_BUILD)/watch.txt)
	@grep "^figure [a-z]*_wns" $@

# Route the changed nets
$(TOKEN_LAYOUT_STAMPS)/route.sum: $(TOKEN_LAYOUT_BUILD)/1_place.def FORCE
	$(call content_stamp,$@,$(TOKEN_LAYOUT_STAMPS)/place.sum $(TOKEN_LAYOUT_DIR)/token_route.tcl,)

$(TOKEN_LAYOUT_BUILD)/2_route.def: $(TOKEN_LAYOUT_STAMPS)/route.sum
	@echo "token-route: routing the nets that the delta changed"
	@$(call eco_layout,$(TOKEN_LAYOUT_DIR)/token_route.tcl,$(TOKEN_LAYOUT_LOGS)/route.log,$(ECO_VARIABLES) \
	  ECO_INPUT=$(TOKEN_LAYOUT_BUILD)/1_place.odb ECO_OUTPUT=$(TOKEN_LAYOUT_BUILD)/2_route.odb)
	@grep "^token route" $(TOKEN_LAYOUT_LOGS)/route.log

# Repair each mode on freshly extracted wires
# A vpn bit whose page compare lost more than TOKEN_LAYOUT_TAP_COST ps to the new load gets a buffer beside its
# flop.
TOKEN_LAYOUT_TAP_COST ?= 2
$(TOKEN_LAYOUT_STAMPS)/repair.sum: $(TOKEN_LAYOUT_BUILD)/2_route.def FORCE
	$(call content_stamp,$@,$(TOKEN_LAYOUT_STAMPS)/route.sum $(TOKEN_LAYOUT_DIR)/token_repair.tcl \
	  $(TOKEN_LAYOUT_DIR)/token_common.tcl $(ECO_SDCS),$(TOKEN_LAYOUT_MODES) $(TOKEN_LAYOUT_SETUP_MARGIN) \
	  $(TOKEN_LAYOUT_HOLD_MARGIN) $(ECO_SETUP_ARGS) $(ECO_HOLD_ARGS) $(TOKEN_LAYOUT_TAP_COST))

$(TOKEN_LAYOUT_BUILD)/3_repair.def: $(TOKEN_LAYOUT_STAMPS)/repair.sum $(call TOKEN_LAYOUT_REPORTS,before)
	@rm -f $@
	@cp $(TOKEN_LAYOUT_BUILD)/2_route.odb $(TOKEN_LAYOUT_BUILD)/3_repair.odb
	@cp $(TOKEN_LAYOUT_BUILD)/2_route.def $(TOKEN_LAYOUT_BUILD)/3_repair_start.def
	@cp $(TOKEN_LAYOUT_BUILD)/1_place.cells $(TOKEN_LAYOUT_BUILD)/3_repair.cells
	@for mode in $(TOKEN_LAYOUT_MODES); do \
	  echo "token-repair: extracting and repairing mode $$mode"; \
	  $(call eco_extract,$(TOKEN_LAYOUT_BUILD)/3_repair_start.def,$(TOKEN_LAYOUT_BUILD)/3_repair_$$mode.spef,\
	    $(TOKEN_LAYOUT_LOGS)/repair_extract_$$mode.log,$(ECO_VARIABLES)) || exit 1; \
	  $(call eco_layout,$(TOKEN_LAYOUT_DIR)/token_repair.tcl,$(TOKEN_LAYOUT_LOGS)/repair_$$mode.log,$(ECO_VARIABLES) \
	    ECO_INPUT=$(TOKEN_LAYOUT_BUILD)/3_repair.odb ECO_OUTPUT=$(TOKEN_LAYOUT_BUILD)/3_repair.odb \
	    ECO_SPEF=$(TOKEN_LAYOUT_BUILD)/3_repair_$$mode.spef ECO_SDC=$(TOKEN_LAYOUT_ROOT)/constraints/vtu_$$mode.sdc \
	    ECO_MODE=$$mode ECO_SETUP_MARGIN=$(TOKEN_LAYOUT_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOKEN_LAYOUT_HOLD_MARGIN) \
	    TOKEN_WATCH=$(TOKEN_LAYOUT_BUILD)/watch.txt TOKEN_BEFORE=$(TOKEN_LAYOUT_BUILD)/before_$$mode.rpt \
	    TOKEN_CELLS=$(TOKEN_LAYOUT_BUILD)/3_repair.cells TOKEN_TAP_COST=$(TOKEN_LAYOUT_TAP_COST)) || exit 1; \
	  grep "^token repair" $(TOKEN_LAYOUT_LOGS)/repair_$$mode.log; \
	  cp $(TOKEN_LAYOUT_BUILD)/3_repair.def $(TOKEN_LAYOUT_BUILD)/3_repair_start.def; \
	done
	@rm $(TOKEN_LAYOUT_BUILD)/3_repair_start.def

# Write the final views and extract them
# The kit-update ECO's final session fills, connects the supplies, checks antennas and routing markers, and writes
# the database, netlist, constraints and DEF.
$(TOKEN_LAYOUT_STAMPS)/final.sum: $(TOKEN_LAYOUT_BUILD)/3_repair.def FORCE
	$(call content_stamp,$@,$(TOKEN_LAYOUT_STAMPS)/repair.sum $(ECO_DIR)/eco_final.tcl,)

$(TOKEN_LAYOUT_BUILD)/6_final.def: $(TOKEN_LAYOUT_STAMPS)/final.sum
	@echo "token-final: fill, supplies, netlist, DEF and constraints"
	@$(call eco_layout,$(ECO_DIR)/eco_final.tcl,$(TOKEN_LAYOUT_LOGS)/final.log,$(ECO_VARIABLES) \
	  ECO_INPUT=$(TOKEN_LAYOUT_BUILD)/3_repair.odb ECO_OUTPUT_DIR=$(TOKEN_LAYOUT_BUILD) ECO_SDC=$(call ECO_SDC,func))
	@grep "^eco final" $(TOKEN_LAYOUT_LOGS)/final.log

$(TOKEN_LAYOUT_BUILD)/6_final.spef: $(TOKEN_LAYOUT_BUILD)/6_final.def
	@echo "token-final: extracting $<"
	@$(call eco_extract,$<,$@,$(TOKEN_LAYOUT_LOGS)/final_extract.log,$(ECO_VARIABLES))

$(TOKEN_LAYOUT_BUILD)/6_final.gds: $(TOKEN_LAYOUT_BUILD)/6_final.def
	@echo "token-final: GDS merge"
	@$(call eco_gds,$<,$@,$(TOKEN_LAYOUT_LOGS)/gds.log)

$(TOKEN_LAYOUT_BUILD)/after_%.rpt: $(TOKEN_LAYOUT_BUILD)/6_final.spef $(TOKEN_LAYOUT_STAMPS)/time.sum
	@echo "token-final: timing the ECO in mode $*"
	@$(call eco_layout,$(TOKEN_LAYOUT_DIR)/token_time.tcl,$(TOKEN_LAYOUT_LOGS)/after_$*.log,$(ECO_VARIABLES) \
	  ECO_DB=$(TOKEN_LAYOUT_BUILD)/6_final.odb ECO_SPEF=$< ECO_SDC=$(call ECO_SDC,$*) ECO_MODE=$* \
	  ECO_REPORT=$@ TOKEN_WATCH=$(TOKEN_LAYOUT_BUILD)/watch.txt)
	@grep "^figure [a-z]*_wns" $@

# Compare the ECO with vtu_eco's layout
$(TOKEN_LAYOUT_BUILD)/token_summary.rpt: $(call TOKEN_LAYOUT_REPORTS,before) $(call TOKEN_LAYOUT_REPORTS,after) \
  $(TOKEN_LAYOUT_BUILD)/6_final.gds $(TOKEN_LAYOUT_DIR)/token_summary.py $(ECO_DIR)/eco_summary.py
	python3 $(TOKEN_LAYOUT_DIR)/token_summary.py --before $(call TOKEN_LAYOUT_REPORTS,before) \
	  --after $(call TOKEN_LAYOUT_REPORTS,after) --start-def $(TOKEN_LAYOUT_START)/6_final.def \
	  --final-def $(TOKEN_LAYOUT_BUILD)/6_final.def --banned $(ECO_KIT)/banned_cells.txt \
	  --drc $(TOKEN_LAYOUT_BUILD)/6_final_drc.rpt --setup-margin $(TOKEN_LAYOUT_SETUP_MARGIN) \
	  --hold-margin $(TOKEN_LAYOUT_HOLD_MARGIN) --max-share $(ECO_MAX_SHARE) --out $@.new
	@mv $@.new $@

# Equivalence with the patched RTL
include $(TOKEN_LAYOUT_ROOT)/tools/equiv_token.mk

# Time the routed delta on fresh wires
$(TOKEN_LAYOUT_BUILD)/2_route.spef: $(TOKEN_LAYOUT_BUILD)/2_route.def
	@echo "token-route: extracting $<"
	@$(call eco_extract,$<,$@,$(TOKEN_LAYOUT_LOGS)/route_extract.log,$(ECO_VARIABLES))

$(TOKEN_LAYOUT_BUILD)/route_%.rpt: $(TOKEN_LAYOUT_BUILD)/2_route.spef $(TOKEN_LAYOUT_BUILD)/before_%.rpt \
  $(TOKEN_LAYOUT_STAMPS)/time.sum
	@echo "token-route: timing the routed delta in mode $*"
	@$(call eco_layout,$(TOKEN_LAYOUT_DIR)/token_time.tcl,$(TOKEN_LAYOUT_LOGS)/route_$*.log,$(ECO_VARIABLES) \
	  ECO_DB=$(TOKEN_LAYOUT_BUILD)/2_route.odb ECO_SPEF=$< ECO_SDC=$(call ECO_SDC,$*) ECO_MODE=$* \
	  ECO_REPORT=$@ TOKEN_WATCH=$(TOKEN_LAYOUT_BUILD)/watch.txt)
	@grep "^figure [a-z]*_wns" $@

# CI lane on vtu's placed database
# CI builds vtu to placement only, on the frozen kit and before the clock tree. The same netlist script runs on that
# database, the new cells are legalized, and the result is proved against the patched RTL and judged early.
TOKEN_LAYOUT_CI := $(TOKEN_LAYOUT_ROOT)/build/vtu_token_eco/ci
TOKEN_LAYOUT_PLACED := $(TOKEN_LAYOUT_ROOT)/build/flow/3_place.odb
$(TOKEN_LAYOUT_CI)/%: ECO_BUILD = $(TOKEN_LAYOUT_CI)
$(TOKEN_LAYOUT_CI)/%: ECO_THREADS = $(TOKEN_LAYOUT_THREADS)

.PHONY: token-ci token-ci-case
$(TOKEN_LAYOUT_CI)/3_place.def: $(TOKEN_LAYOUT_PLACED) $(TOKEN_LAYOUT_NETLIST) $(TOKEN_LAYOUT_DIR)/token_place.tcl \
  $(TOKEN_LAYOUT_DIR)/token_common.tcl $(KIT_BUILD)/kit_update.txt
	@echo "token-ci: adding the reset token to $(TOKEN_LAYOUT_PLACED)"
	@$(call eco_layout,$(TOKEN_LAYOUT_DIR)/token_place.tcl,$(TOKEN_LAYOUT_CI)/logs/place.log,$(ECO_VARIABLES) \
	  ECO_INPUT=$(TOKEN_LAYOUT_PLACED) ECO_OUTPUT=$(TOKEN_LAYOUT_CI)/3_place.odb \
	  ECO_VERILOG=$(TOKEN_LAYOUT_CI)/3_place.v)
	@grep "^token \(netlist: [0-9]* cells\|netlist: [0-9]* scan\|place\)" $(TOKEN_LAYOUT_CI)/logs/place.log

token-ci: $(TOKEN_LAYOUT_CI)/3_place.def $(TOKEN_EQUIV_REFERENCE)/ref.v
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory equiv-token TOKEN_EQUIV_ODB=$(TOKEN_LAYOUT_CI)/3_place.odb \
	  TOKEN_EQUIV_BUILD=$(TOKEN_LAYOUT_ROOT)/build/vtu_token_eco/equiv_ci || exit 1; \
	signoff run signoff/vtu_token_eco.toml --early $(TOKEN_LAYOUT_CI)/3_place.def --out $(BUILD)/signoff/early_token \
	  || exit 1; \
	echo "token-ci: proof and early sign-off took $$(( $$(date +%s) - start )) s"

# Show the lane stopping on a renamed register
# A copy of the placed database has awaiting_answer under another name, as a patch that renamed it would leave
# it. The case passes only if the netlist script stops with its own message about that register.
TOKEN_LAYOUT_CI_CASE := $(TOKEN_LAYOUT_ROOT)/build/vtu_token_eco/ci_case
token-ci-case: ECO_BUILD = $(TOKEN_LAYOUT_CI_CASE)
token-ci-case: $(TOKEN_LAYOUT_PLACED) $(KIT_BUILD)/kit_update.txt
	@mkdir -p $(TOKEN_LAYOUT_CI_CASE)
	@$(call layout_edit,$(TOKEN_LAYOUT_DIR)/token_rename_case.tcl,$(TOKEN_LAYOUT_CI_CASE)/rename.log,\
	  ODB=$(TOKEN_LAYOUT_PLACED) DAMAGED=$(TOKEN_LAYOUT_CI_CASE)/renamed.odb)
	@grep '^token rename' $(TOKEN_LAYOUT_CI_CASE)/rename.log
	@if ( $(call eco_layout,$(TOKEN_LAYOUT_DIR)/token_place.tcl,$(TOKEN_LAYOUT_CI_CASE)/place.log,\
	  $(ECO_VARIABLES) ECO_INPUT=$(TOKEN_LAYOUT_CI_CASE)/renamed.odb \
	  ECO_OUTPUT=$(TOKEN_LAYOUT_CI_CASE)/3_place.odb) ) >/dev/null 2>&1; then \
	  echo "FAIL token-ci-case: the netlist script ran on a database without awaiting_answer"; exit 1; \
	elif grep -q 'token netlist: 0 registers are named u_miss_table.awaiting_answer' \
	  $(TOKEN_LAYOUT_CI_CASE)/place.log; then \
	  grep -m 1 'token netlist: 0 registers' $(TOKEN_LAYOUT_CI_CASE)/place.log; \
	  echo "PASS token-ci-case: the netlist script stopped on the renamed register, as it must"; \
	else tail -5 $(TOKEN_LAYOUT_CI_CASE)/place.log; \
	  echo "FAIL token-ci-case: the netlist script stopped without its message"; exit 1; fi

# vtu_eco's own checks on the ECO
# The banned-cell and share checks judge the ECO's DEF against vtu_eco's, and the scan shift runs every chain of the
# ECO's netlist, the one that takes the new flops among them. LEVEL keeps their outputs in the level's folder.
.PHONY: token-checks
token-checks: $(TOKEN_LAYOUT_BUILD)/6_final.def
	$(MAKE) --no-print-directory -k check-banned check-eco-share check-slvt check-scan LEVEL=vtu_token_eco \
	  CHECK_LAYOUT=$(TOKEN_LAYOUT_BUILD)/6_final.def SCAN_ODB=$(TOKEN_LAYOUT_BUILD)/6_final.odb \
	  ECO_FINAL_DEF=$(TOKEN_LAYOUT_BUILD)/6_final.def FROZEN_DEF=$(TOKEN_LAYOUT_START)/6_final.def
