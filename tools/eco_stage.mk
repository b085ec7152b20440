# Tool calls of the ECO stage

ECO_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(origin content_stamp),undefined)
include $(ECO_TOOLS)/tools.mk
endif

# Threads of each layout session
ECO_THREADS ?= 4

# Extraction engine
# Sign-off extracts in OpenROAD itself. The layout tool's own extraction read the frozen critical path 6.5 ps
# slower and the slow-corner hold 1.8 ps faster, so the ECO takes its parasitics from OpenROAD.
ECO_EXTRACTOR ?= $(OPENROAD_VIEWER)

# Repair options of the layout tool
# Setup repair moves no standing cell, so that the frozen placement holds, and hold repair pads only the ends
# under the margin, as in the flow's routed repair.
ECO_SETUP_ARGS := -skip_cell_moves
ECO_HOLD_ARGS := -hold_missed_only

# Flow session on the ECO's own variant
# $(call eco_session,PROGRAM,SCRIPT,LOG,VARIABLES) runs SCRIPT through the flow's run target, so that the
# platform's Liberty, LEF and cell lists come from the flow's own configuration.
eco_session = mkdir -p $(dir $(3)) && $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(VTU_ROOT)/flow/config.mk VTU_BUILD=$(ECO_BUILD) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) \
  OPENROAD_EXE=$(1) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(3))) $(4) >$(3) 2>&1 \
  || { grep -v '^read ' $(3) | tail -20; exit 1; }

# Layout session with the ECO's timer settings
# $(call eco_layout,SCRIPT,LOG,VARIABLES)
eco_layout = $(call eco_session,$(LAYPNR),$(1),$(2),ECO_TIMER_TCL=$(ECO_TOOLS)/eco_timer.tcl \
  ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" $(3))

# Extraction of a DEF with the updated rules
# $(call eco_extract,DEF,SPEF,LOG,VARIABLES)
eco_extract = $(call eco_session,$(ECO_EXTRACTOR),$(VTU_ROOT)/eco/eco_extract.tcl,$(3),ECO_DEF=$(1) \
  ECO_SPEF=$(2) $(4))

# GDS merge of the flow on the ECO's DEF
# $(call eco_gds,DEF,GDS,LOG)
ECO_RESULTS = $(ECO_BUILD)/orfs/results/asap7/vtu/eco
define eco_gds
	mkdir -p $(ECO_RESULTS)
	cp $(1) $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(VTU_ROOT)/flow/config.mk VTU_BUILD=$(ECO_BUILD) \
	  FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) do-gds >$(3) 2>&1 || { tail -20 $(3); exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $(2)
endef
