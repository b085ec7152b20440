# Own checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin layout_check),undefined)
include $(CHECKS_ROOT)/tools/checks.mk
endif
ifeq ($(origin LEVEL_FUNC_SDC),undefined)
include $(CHECKS_ROOT)/constraints/constraints.mk
endif

# Level
# vtu is release 1.0 and keeps build/flow and build/checks. A derivative has a build folder, design description
# and locked limits of its own, and is built on the updated kit, so its clock tree is timed with the derived
# layer RC.
LEVEL ?= vtu
ifeq ($(LEVEL),vtu)
CHECKS_FLOW := $(CHECKS_ROOT)/build/flow
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECK_DESIGN := $(CHECKS_ROOT)/design.json
CHECK_SET_RC := $(ASAP7)/setRC.tcl
else
CHECKS_FLOW := $(CHECKS_ROOT)/build/$(LEVEL)/flow
CHECKS_BUILD := $(CHECKS_ROOT)/build/$(LEVEL)/checks
CHECK_DESIGN := $(CHECKS_ROOT)/designs/$(LEVEL).json
CHECK_SET_RC := $(CHECKS_ROOT)/build/eco/kit/setRC.tcl
endif
CHECK_LIMITS := $(CHECKS_ROOT)/signoff/$(LEVEL).limits.toml
CHECK_FLOW_CONFIG := $(CHECKS_ROOT)/flow/$(if $(filter vtu,$(LEVEL)),config,$(LEVEL)).mk

# Planned placed cells
# The first estimate of vtu was 50,000. Trial synthesis at the smallest miss table gave about 63,000, and the
# plan was corrected to that. vtu_miss16 adds what the step to 16 entries took in the trial runs, and vtu_1125
# about 3% on vtu_miss16's placed cells for upsizing and register slices. The compact outline places the grade's
# netlist, and its plan is what the grade placed, about 73,300.
PLANNED_CELLS_vtu := 63000
PLANNED_CELLS_vtu_miss16 := 72000
PLANNED_CELLS_vtu_1125 := 76000
PLANNED_CELLS_vtu_1125_compact := 73300
CHECK_PLANNED_CELLS = $(or $(PLANNED_CELLS_$(LEVEL)),$(error no planned cell count for LEVEL=$(LEVEL)))

CASES := $(CHECKS_ROOT)/tests/cases
CHECK_CELL_LEFS := $(addprefix $(ASAP7)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_128x64.lef fakeregfile_128x64.lef)
CHECK_MACRO_MODELS := $(addprefix $(CHECKS_ROOT)/tb/macros/,fakeram7_64x256.v fakeram7_128x64.v fakeregfile_128x64.v)
CHECK_RTL = $(addprefix $(CHECKS_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['files']))"))
CHECK_MISS_ENTRIES = $(or $(MISS_ENTRIES),$(error no MISS_ENTRIES for LEVEL=$(LEVEL)))
CHECK_PLACED := $(CHECKS_FLOW)/3_place.odb

# Latest layouts
# The placed design is the last stage that CI builds. The clock tree and routing follow outside CI.
CHECK_LAYOUT ?= $(lastword $(wildcard $(addprefix $(CHECKS_FLOW)/,3_place.def 4_cts.def 5_route.def 6_final.def)))
SCAN_ODB ?= $(lastword $(wildcard $(addprefix $(CHECKS_FLOW)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

.PHONY: checks checks-cases check-place check-place-case check-utilization check-utilization-case check-slvt \
  check-slvt-case check-cells check-cells-case check-scan check-scan-case check-reset-state \
  check-reset-state-case check-port-clock check-port-clock-case check-tag-page-size check-tag-page-size-case \
  check-miss-entries-case check-utilization-outline-case check-floorplan-outline-case check-reset-bound \
  check-reset-bound-case

checks: check-place check-utilization check-slvt check-cells check-scan check-reset-state check-tag-page-size
checks-cases: check-place-case check-utilization-case check-slvt-case check-cells-case check-scan-case \
  check-reset-state-case check-tag-page-size-case

# Show that a check fails on its bad input
# $(call expect_failure,NAME,COMMAND): the check must end with its own FAIL line, so that a crash or a missing
# file does not count as the failure that is looked for.
define expect_failure
	@echo "$(1): running the check on its bad input"
	@mkdir -p $(CHECKS_BUILD)/cases
	@if ( $(2) ) >$(CHECKS_BUILD)/cases/$(1).log 2>&1; then \
	  tail -20 $(CHECKS_BUILD)/cases/$(1).log; echo "FAIL $(1): the check passed a bad input"; exit 1; \
	elif grep -q '^FAIL ' $(CHECKS_BUILD)/cases/$(1).log; then \
	  tail -8 $(CHECKS_BUILD)/cases/$(1).log; echo "PASS $(1): the check failed on its bad input, as it must"; \
	else tail -20 $(CHECKS_BUILD)/cases/$(1).log; echo "FAIL $(1): the check did not reach a verdict"; exit 1; fi
endef

# Placement: constraints of each mode, macros, cell legality and supplies
check-place:
	@echo "check-place: $(CHECK_PLACED)"
	@$(call layout_check,$(CHECKS_ROOT)/checks/constraint_check.tcl,$(CHECKS_BUILD)/place/func.log,\
	  LIB_FILES='$(CHECK_LIBERTY)' ODB=$(CHECK_PLACED) SDC=$(LEVEL_FUNC_SDC) \
	  SCAN_CUT=1 REPORT_DIR=$(CHECKS_BUILD)/place)
	@$(call layout_check,$(CHECKS_ROOT)/checks/constraint_check.tcl,$(CHECKS_BUILD)/place/shift.log,\
	  LIB_FILES='$(CHECK_LIBERTY)' ODB=$(CHECK_PLACED) SDC=$(LEVEL_SHIFT_SDC) \
	  SCAN_CUT=0 REPORT_DIR=$(CHECKS_BUILD)/place)
	@$(call layout_check,$(CHECKS_ROOT)/checks/place_checks.tcl,$(CHECKS_BUILD)/place/layout.log,ODB=$(CHECK_PLACED))

check-place-case:
	$(call expect_failure,check-place-case-constraints,$(call layout_check,$(CHECKS_ROOT)/checks/constraint_check.tcl,\
	  $(CHECKS_BUILD)/place_case/constraints.log,LIB_FILES='$(CHECK_LIBERTY)' ODB=$(CHECK_PLACED) \
	  SDC=$(CASES)/constraints_bad/vtu_func.sdc SCAN_CUT=1 REPORT_DIR=$(CHECKS_BUILD)/place_case))
	@$(call layout_edit,$(CASES)/place_bad/damage.tcl,$(CHECKS_BUILD)/place_case/damage.log,\
	  ODB=$(CHECK_PLACED) DAMAGED=$(CHECKS_BUILD)/place_case/damaged.odb)
	$(call expect_failure,check-place-case-layout,$(call layout_check,$(CHECKS_ROOT)/checks/place_checks.tcl,\
	  $(CHECKS_BUILD)/place_case/layout.log,ODB=$(CHECKS_BUILD)/place_case/damaged.odb))

# Start utilization
check-utilization:
	python3 $(CHECKS_ROOT)/checks/start_utilization.py $(CHECKS_FLOW)/2_floorplan.def --lef $(CHECK_CELL_LEFS) \
	  --target $(START_UTILIZATION_CHECK)

check-utilization-case:
	$(call expect_failure,check-utilization-case,python3 $(CHECKS_ROOT)/checks/start_utilization.py \
	  $(CASES)/utilization_bad/floorplan.def --lef $(CHECK_CELL_LEFS) --target $(START_UTILIZATION_CHECK))

# A level with a start-utilization floor of its own: its floorplan on the grade's pinned outline, at 52%, must
# fail its start-utilization and floorplan checks.
OUTLINE_CASE_DEF := $(CHECKS_BUILD)/cases/grade_outline.def
$(OUTLINE_CASE_DEF): $(CHECKS_FLOW)/2_floorplan.def $(CHECKS_ROOT)/flow/vtu_1125_outline.mk \
  $(CASES)/utilization_outline/grade_outline.py
	@mkdir -p $(@D)
	python3 $(CASES)/utilization_outline/grade_outline.py $< $(CHECKS_ROOT)/flow/vtu_1125_outline.mk $@

check-utilization-outline-case: $(OUTLINE_CASE_DEF)
	$(call expect_failure,check-utilization-outline-case,python3 $(CHECKS_ROOT)/checks/start_utilization.py \
	  $(OUTLINE_CASE_DEF) --lef $(CHECK_CELL_LEFS) --target $(START_UTILIZATION_CHECK))

check-floorplan-outline-case: $(OUTLINE_CASE_DEF)
	@sed 's/^export START_UTILIZATION = .*/export START_UTILIZATION = 52/' $(CHECK_FLOW_CONFIG) >$(CHECKS_BUILD)/cases/grade_outline.mk
	@cp $(CHECKS_ROOT)/flow/config.mk $(CHECKS_BUILD)/cases/config.mk
	@if python3 $(CHECKS_ROOT)/flow/check_floorplan.py --config $(CHECKS_BUILD)/cases/grade_outline.mk \
	  --floorplan $(OUTLINE_CASE_DEF) --placed $(CHECKS_FLOW)/3_place.def --lef $(CHECK_CELL_LEFS) \
	  --utilization $(START_UTILIZATION_CHECK) >$(CHECKS_BUILD)/cases/check-floorplan-outline-case.log 2>&1; then \
	  echo "FAIL check-floorplan-outline-case: the check passed the grade's outline"; exit 1; \
	elif grep -q '^check: FAIL start utilization' $(CHECKS_BUILD)/cases/check-floorplan-outline-case.log; then \
	  grep '^check: FAIL' $(CHECKS_BUILD)/cases/check-floorplan-outline-case.log; \
	  echo "PASS check-floorplan-outline-case: the check failed on the grade's outline, as it must"; \
	else tail -20 $(CHECKS_BUILD)/cases/check-floorplan-outline-case.log; \
	  echo "FAIL check-floorplan-outline-case: the check missed the start utilization"; exit 1; fi

# SLVT share
check-slvt:
	python3 $(CHECKS_ROOT)/checks/slvt_share.py $(or $(CHECK_LAYOUT),$(CHECKS_FLOW)/3_place.def)

check-slvt-case:
	$(call expect_failure,check-slvt-case,python3 $(CHECKS_ROOT)/checks/slvt_share.py $(CASES)/slvt_bad/layout.def)

# Placed cells
check-cells:
	python3 $(CHECKS_ROOT)/checks/placed_cells.py $(CHECKS_FLOW)/3_place.def --plan $(CHECK_PLANNED_CELLS) \
	  --limits $(CHECK_LIMITS)

check-cells-case:
	@mkdir -p $(CHECKS_BUILD)
	python3 $(CASES)/cells_bad/many_cells.py $(CHECKS_BUILD)/many_cells.def $(CHECK_LIMITS)
	$(call expect_failure,check-cells-case,python3 $(CHECKS_ROOT)/checks/placed_cells.py $(CHECKS_BUILD)/many_cells.def \
	  --plan $(CHECK_PLANNED_CELLS) --limits $(CHECK_LIMITS))

# Scan shift through every chain of the stitched netlist
# The chain count is the width of the netlist's scan outputs, and the chain length follows from its scan flops.
scan_chains = $$(( $$(sed -n 's/^ *output \[\([0-9]*\):0\] scan_out;/\1 + 1/p' $(1)) ))

check-scan: $(CELL_MODELS)/done
	@echo "check-scan: chains of $(or $(SCAN_ODB),no stitched database)"
	$(call layout_netlist,$(or $(SCAN_ODB),$(CHECK_PLACED)),$(CHECKS_BUILD)/scan/vtu.v)
	@$(call simulate,$(CHECKS_BUILD)/scan/shift.log,-nospecify $(CHECKS_BUILD)/scan/vtu.v \
	  $(addprefix -v ,$(wildcard $(CELL_MODELS)/*.v) $(CHECK_MACRO_MODELS)) $(CHECKS_ROOT)/checks/scan_shift_tb.sv \
	  --top scan_shift_tb -GCHAINS=$(call scan_chains,$(CHECKS_BUILD)/scan/vtu.v) \
	  +scan_flops=$$(grep -c '^ *SDFH' $(CHECKS_BUILD)/scan/vtu.v))

check-scan-case: $(CELL_MODELS)/done
	$(call expect_failure,check-scan-case,$(call simulate,$(CHECKS_BUILD)/scan_case/shift.log,-nospecify \
	  $(CASES)/scan_bad/vtu.v $(addprefix -v ,$(wildcard $(CELL_MODELS)/*.v)) $(CHECKS_ROOT)/checks/scan_shift_tb.sv \
	  --top scan_shift_tb -GCHAINS=$(call scan_chains,$(CASES)/scan_bad/vtu.v) +scan_flops=32))

# Control outputs after reset, in four states
check-reset-state:
	@$(call simulate,$(CHECKS_BUILD)/reset_state/sim.log,$(CHECK_RTL) $(CHECK_MACRO_MODELS) \
	  -v $(ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECKS_ROOT)/checks/reset_state_tb.sv \
	  --top reset_state_tb -GMISS_ENTRIES=$(CHECK_MISS_ENTRIES) --seed 1)

check-reset-state-case:
	$(call expect_failure,check-reset-state-case,$(call simulate,$(CHECKS_BUILD)/reset_state_case/sim.log,\
	  $(CASES)/reset_state_bad/vtu.sv $(CHECKS_ROOT)/checks/reset_state_tb.sv --top reset_state_tb \
	  -GMISS_ENTRIES=$(CHECK_MISS_ENTRIES) --seed 1))

# Port flop clock arrival, once a clock tree exists
check-port-clock:
	@test -f $(CHECKS_FLOW)/4_cts.odb || { echo "FAIL check-port-clock: not run, there is no $(CHECKS_FLOW)/4_cts.odb yet"; exit 1; }
	@$(call layout_check,$(CHECKS_ROOT)/checks/port_clock_skew.tcl,$(CHECKS_BUILD)/port_clock/skew.log,\
	  LIB_FILES='$(CHECK_LIBERTY)' ODB=$(CHECKS_FLOW)/4_cts.odb SDC=$(CHECKS_FLOW)/4_cts.sdc SET_RC_TCL=$(CHECK_SET_RC))

check-port-clock-case:
	@test -f $(CHECKS_FLOW)/4_cts.odb || { echo "FAIL check-port-clock-case: not run, there is no $(CHECKS_FLOW)/4_cts.odb yet"; exit 1; }
	@$(call layout_edit,$(CASES)/port_clock_bad/late_flop.tcl,$(CHECKS_BUILD)/port_clock_case/late.log,\
	  ODB=$(CHECKS_FLOW)/4_cts.odb DAMAGED=$(CHECKS_BUILD)/port_clock_case/late.odb)
	$(call expect_failure,check-port-clock-case,$(call layout_check,$(CHECKS_ROOT)/checks/port_clock_skew.tcl,\
	  $(CHECKS_BUILD)/port_clock_case/skew.log,LIB_FILES='$(CHECK_LIBERTY)' \
	  ODB=$(CHECKS_BUILD)/port_clock_case/late.odb SDC=$(CHECKS_FLOW)/4_cts.sdc SET_RC_TCL=$(CHECK_SET_RC)))

# APB reset bound into the core clock
# At vtu_token_eco apb_rst_n also enters a synchronizer on clk, whose wire must get one core period after the
# input delay, as rst_n's does. The check reads the placed or final database of the level. Its bad input is the
# level's functional constraints without that exception, under which the APB reset's 10 ns would apply.
RESET_BOUND_ODB ?= $(CHECKS_ROOT)/build/vtu_token_eco/eco/6_final.odb
RESET_BOUND_CASE := $(CHECKS_BUILD)/reset_bound_case
check-reset-bound:
	@test -f $(RESET_BOUND_ODB) || { echo "FAIL check-reset-bound: not run, there is no $(RESET_BOUND_ODB)"; exit 1; }
	@$(call layout_check,$(CHECKS_ROOT)/checks/reset_bound.tcl,$(CHECKS_BUILD)/reset_bound/bound.log,\
	  LIB_FILES='$(CHECK_LIBERTY)' ODB=$(RESET_BOUND_ODB) SDC=$(LEVEL_FUNC_SDC))

check-reset-bound-case:
	@test -f $(RESET_BOUND_ODB) || { echo "FAIL check-reset-bound-case: not run, there is no $(RESET_BOUND_ODB)"; exit 1; }
	@mkdir -p $(RESET_BOUND_CASE)
	@sed '/^# APB reset into the core clock/,/^}/d' $(LEVEL_FUNC_SDC) >$(RESET_BOUND_CASE)/vtu_func.sdc
	@if grep -q apb_reset_core_sync $(RESET_BOUND_CASE)/vtu_func.sdc; then \
	  echo "FAIL check-reset-bound-case: the copy of the constraints still holds the exception"; exit 1; fi
	$(call expect_failure,check-reset-bound-case,$(call layout_check,$(CHECKS_ROOT)/checks/reset_bound.tcl,\
	  $(RESET_BOUND_CASE)/bound.log,LIB_FILES='$(CHECK_LIBERTY)' ODB=$(RESET_BOUND_ODB) \
	  SDC=$(RESET_BOUND_CASE)/vtu_func.sdc))

# Bench files and runs of the level
CHECK_BENCH_FILES = $(addprefix $(CHECKS_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['bench']['files']))"))
CHECK_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(run.split('=')[1] for run in json.load(open('$(CHECK_DESIGN)'))['bench']['plusargs']))")
CHECK_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('$(CHECK_DESIGN)'))['clocks'][0]['period_ns'])")
CHECK_BENCH_SOURCES = $(CHECK_RTL) $(CHECK_MACRO_MODELS) -v $(ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(CHECKS_ROOT)/tb/vtu_tag_check.sv

# Cached page sizes against the segment table, in every bench run
# The bench itself may not reach inside the design, so a checker bound into it compares every valid way's page
# size with its segment's in every cycle.
check-tag-page-size: $(if $(filter-out vtu,$(LEVEL)),derivative-rtl)
	@for run in $(CHECK_BENCH_RUNS); do \
	  echo "check-tag-page-size: run $$run"; \
	  $(call simulate,$(CHECKS_BUILD)/tag_page_size/$$run.log,$(CHECK_BENCH_SOURCES) $(CHECK_BENCH_FILES) \
	    --top vtu_tb $(BENCH_SIM_OPTIONS) +test=$$run +period_ns=$(CHECK_PERIOD_NS) --seed 1) || exit 1; \
	done

check-tag-page-size-case: $(if $(filter-out vtu,$(LEVEL)),derivative-rtl)
	$(call expect_failure,check-tag-page-size-case,$(call simulate,$(CHECKS_BUILD)/tag_page_size_case/sim.log,\
	  $(CHECK_BENCH_SOURCES) $(CASES)/tag_page_size_bad/stuck_page_size.sv $(CHECK_BENCH_FILES) \
	  --top vtu_tb $(BENCH_SIM_OPTIONS) +test=workload +period_ns=$(CHECK_PERIOD_NS) --seed 1))

# Derivative's bench on the 8-entry RTL
check-miss-entries-case:
	cd $(CHECKS_ROOT) && tests/cases/miss_entries_bad/run.sh $(CHECKS_BUILD)/cases/miss_entries
