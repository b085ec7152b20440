# Kit update ECO

VTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin eco_layout),undefined)
include $(VTU_ROOT)/tools/eco_stage.mk
endif
ifeq ($(origin KIT_BUILD),undefined)
include $(VTU_ROOT)/eco/kit.mk
endif

FROZEN_DIR ?= $(VTU_ROOT)/build/flow
ECO_BUILD ?= $(VTU_ROOT)/build/eco
ECO_KIT ?= $(KIT_BUILD)
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_LOGS = $(ECO_BUILD)/logs
ECO_MODES := func shift
ECO_MAX_SHARE := 15
ECO_MAX_SLVT := 25

ECO_DIR := $(VTU_ROOT)/eco
ECO_KIT_FILES = $(addprefix $(ECO_KIT)/,banned_cells.txt rcx_patterns.rules setRC.tcl)
ECO_SDC = $(VTU_ROOT)/constraints/vtu_$(1).sdc
ECO_SDCS = $(foreach mode,$(ECO_MODES),$(call ECO_SDC,$(mode)))
ECO_TIMING = $(ECO_DIR)/eco_common.tcl $(ECO_TOOLS)/eco_timer.tcl $(ECO_TOOLS)/eco_stage.mk

# Kit files that every session reads
ECO_VARIABLES = ECO_RULES=$(ECO_KIT)/rcx_patterns.rules LAYER_PARASITICS_FILE=$(ECO_KIT)/setRC.tcl \
  ECO_BANNED=$(ECO_KIT)/banned_cells.txt

.PHONY: eco-all eco-before eco-swap eco-repair eco-final eco-kit eco-summary-case FORCE
eco-all: eco-final
eco-before: $(foreach mode,$(ECO_MODES),$(ECO_BUILD)/before_$(mode).rpt)
eco-swap: $(ECO_BUILD)/1_swap.def
eco-repair: $(ECO_BUILD)/2_repair.def
eco-final: $(ECO_BUILD)/eco_summary.rpt

# Derive the kit files
# A kit folder given on the command line is taken as it is.
eco-kit: $(if $(filter $(KIT_BUILD),$(ECO_KIT)),$(KIT_BUILD)/kit_update.txt)
	@ls $(ECO_KIT_FILES) >/dev/null

# Frozen layout on the updated wires
$(ECO_STAMPS)/start.sum: eco-kit FORCE
	$(call content_stamp,$@,$(FROZEN_DIR)/6_final.odb $(FROZEN_DIR)/6_final.def $(ECO_KIT_FILES) \
	  $(ECO_DIR)/eco_extract.tcl $(ECO_TIMING),$(TOOL_VERSIONS))

$(ECO_BUILD)/before.spef: $(ECO_STAMPS)/start.sum
	@echo "eco-before: extracting $(FROZEN_DIR)/6_final.def with $(ECO_KIT)/rcx_patterns.rules"
	@$(call eco_extract,$(FROZEN_DIR)/6_final.def,$@,$(ECO_LOGS)/before_extract.log,$(ECO_VARIABLES))

# Timing reports of the frozen layout and of the ECO
$(ECO_STAMPS)/time.sum: FORCE
	$(call content_stamp,$@,$(ECO_DIR)/eco_time.tcl $(ECO_TIMING) $(ECO_SDCS),$(TOOL_VERSIONS))

$(ECO_BUILD)/before_%.rpt: $(ECO_BUILD)/before.spef $(ECO_STAMPS)/time.sum
	@echo "eco-before: timing the frozen layout in mode $*"
	@$(call eco_layout,$(ECO_DIR)/eco_time.tcl,$(ECO_LOGS)/before_$*.log,$(ECO_VARIABLES) \
	  ECO_DB=$(FROZEN_DIR)/6_final.odb ECO_SPEF=$< ECO_SDC=$(call ECO_SDC,$*) ECO_MODE=$* ECO_REPORT=$@)
	@grep "^figure [a-z]*_wns" $@

$(ECO_BUILD)/after_%.rpt: $(ECO_BUILD)/6_final.spef $(ECO_STAMPS)/time.sum
	@echo "eco-final: timing the ECO in mode $*"
	@$(call eco_layout,$(ECO_DIR)/eco_time.tcl,$(ECO_LOGS)/after_$*.log,$(ECO_VARIABLES) \
	  ECO_DB=$(ECO_BUILD)/6_final.odb ECO_SPEF=$< ECO_SDC=$(call ECO_SDC,$*) ECO_MODE=$* ECO_REPORT=$@)
	@grep "^figure [a-z]*_wns" $@

# Replace the banned instances
# The swap reads the flow's configuration for its cell list and Liberty.
$(ECO_STAMPS)/swap.sum: $(ECO_BUILD)/before.spef FORCE
	$(call content_stamp,$@,$(ECO_STAMPS)/start.sum $(ECO_DIR)/eco_swap_plan.py $(ECO_DIR)/eco_swap.tcl \
	  $(VTU_ROOT)/flow/config.mk $(call ECO_SDC,func),)

$(ECO_BUILD)/1_swap.def: $(ECO_STAMPS)/swap.sum
	@echo "eco-swap: replacing the banned instances of $(FROZEN_DIR)/6_final.odb"
	@$(call eco_layout,$(ECO_DIR)/eco_swap.tcl,$(ECO_LOGS)/swap.log,$(ECO_VARIABLES) \
	  ECO_INPUT=$(FROZEN_DIR)/6_final.odb ECO_OUTPUT=$(ECO_BUILD)/1_swap.odb ECO_SPEF=$(ECO_BUILD)/before.spef \
	  ECO_SDC=$(call ECO_SDC,func) ECO_SWAP_PLAN=$(ECO_BUILD)/swap_plan.tsv)
	@grep "^\(eco swap\|swap plan\)" $(ECO_LOGS)/swap.log

# Repair each mode on freshly extracted wires
# The margins are the flow's ECO_SETUP_MARGIN and ECO_HOLD_MARGIN, which the flow's configuration sets and the
# make command line may override.
$(ECO_STAMPS)/repair.sum: $(ECO_BUILD)/1_swap.def FORCE
	$(call content_stamp,$@,$(ECO_STAMPS)/swap.sum $(ECO_DIR)/eco_repair.tcl $(ECO_SDCS),$(ECO_MODES) \
	  $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SETUP_ARGS) $(ECO_HOLD_ARGS))

$(ECO_BUILD)/2_repair.def: $(ECO_STAMPS)/repair.sum
	@rm -f $@
	@cp $(ECO_BUILD)/1_swap.odb $(ECO_BUILD)/2_repair.odb
	@cp $(ECO_BUILD)/1_swap.def $(ECO_BUILD)/2_repair_start.def
	@for mode in $(ECO_MODES); do \
	  echo "eco-repair: extracting and repairing mode $$mode"; \
	  $(call eco_extract,$(ECO_BUILD)/2_repair_start.def,$(ECO_BUILD)/2_repair_$$mode.spef,\
	    $(ECO_LOGS)/repair_extract_$$mode.log,$(ECO_VARIABLES)) || exit 1; \
	  $(call eco_layout,$(ECO_DIR)/eco_repair.tcl,$(ECO_LOGS)/repair_$$mode.log,$(ECO_VARIABLES) \
	    ECO_INPUT=$(ECO_BUILD)/2_repair.odb ECO_OUTPUT=$(ECO_BUILD)/2_repair.odb \
	    ECO_SPEF=$(ECO_BUILD)/2_repair_$$mode.spef ECO_SDC=$(VTU_ROOT)/constraints/vtu_$$mode.sdc \
	    ECO_MODE=$$mode) || exit 1; \
	  grep "^eco repair" $(ECO_LOGS)/repair_$$mode.log; \
	  cp $(ECO_BUILD)/2_repair.def $(ECO_BUILD)/2_repair_start.def; \
	done
	@rm $(ECO_BUILD)/2_repair_start.def

# Write the final views and extract them
$(ECO_STAMPS)/final.sum: $(ECO_BUILD)/2_repair.def FORCE
	$(call content_stamp,$@,$(ECO_STAMPS)/repair.sum $(ECO_DIR)/eco_final.tcl,)

$(ECO_BUILD)/6_final.def: $(ECO_STAMPS)/final.sum
	@echo "eco-final: fill, supplies, netlist, DEF and constraints"
	@$(call eco_layout,$(ECO_DIR)/eco_final.tcl,$(ECO_LOGS)/final.log,$(ECO_VARIABLES) \
	  ECO_INPUT=$(ECO_BUILD)/2_repair.odb ECO_OUTPUT_DIR=$(ECO_BUILD) ECO_SDC=$(call ECO_SDC,func))
	@grep "^eco final" $(ECO_LOGS)/final.log

$(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.def
	@echo "eco-final: extracting $<"
	@$(call eco_extract,$<,$@,$(ECO_LOGS)/final_extract.log,$(ECO_VARIABLES))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def
	@echo "eco-final: GDS merge"
	@$(call eco_gds,$<,$@,$(ECO_LOGS)/gds.log)

# Compare the ECO with the frozen layout
$(ECO_BUILD)/eco_summary.rpt: $(foreach mode,$(ECO_MODES),$(ECO_BUILD)/before_$(mode).rpt \
  $(ECO_BUILD)/after_$(mode).rpt) $(ECO_BUILD)/6_final.gds $(ECO_DIR)/eco_summary.py
	python3 $(ECO_DIR)/eco_summary.py --before $(foreach mode,$(ECO_MODES),$(ECO_BUILD)/before_$(mode).rpt) \
	  --after $(foreach mode,$(ECO_MODES),$(ECO_BUILD)/after_$(mode).rpt) --frozen-def $(FROZEN_DIR)/6_final.def \
	  --final-def $(ECO_BUILD)/6_final.def --banned $(ECO_KIT)/banned_cells.txt --max-share $(ECO_MAX_SHARE) \
	  --max-slvt $(ECO_MAX_SLVT) --out $@.new
	@mv $@.new $@

# Show the summary failing on the frozen layout, which still holds the banned cells
eco-summary-case: $(foreach mode,$(ECO_MODES),$(ECO_BUILD)/before_$(mode).rpt)
	@echo "eco-summary-case: judging the frozen layout as if it were the ECO"
	@if python3 $(ECO_DIR)/eco_summary.py --before $^ --after $^ --frozen-def $(FROZEN_DIR)/6_final.def \
	  --final-def $(FROZEN_DIR)/6_final.def --banned $(ECO_KIT)/banned_cells.txt \
	  --out $(ECO_BUILD)/eco_summary_case.rpt >/dev/null; then \
	  echo "eco-summary-case: the summary passed the frozen layout"; exit 1; \
	elif grep -q "^FAIL banned instances left" $(ECO_BUILD)/eco_summary_case.rpt; then \
	  grep "^FAIL" $(ECO_BUILD)/eco_summary_case.rpt; echo "eco-summary-case: the summary failed, as it must"; \
	else echo "eco-summary-case: the summary reached no verdict"; exit 1; fi
