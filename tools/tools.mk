# Tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD_VIEWER ?= openroad
NUM_CORES ?= 8

# Layout steps run on the layout tool
export OPENROAD_EXE := $(shell command -v $(LAYPNR))

# Clock tree options
# A skew bound of 40 ps keeps the port registers inside the 30 ps that the specification allows around the mean,
# with room for routing; without a bound the tree builder spends skew on timing. Clock cells are LVT buffers.
export CTS_ARGS = -repair_clock_nets -max_skew 40 -buf_list "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" -root_buf BUFx16f_ASAP7_75t_L

# Synthesis call
# $(call synthesize,FOLDER,RTL_DIR,SDC[,BANNED_LIST SET_RC]): netlist and reports into FOLDER. The fourth
# argument, given on the updated kit, names the banned-cell list and the layer RC that replace the kit's own.
define synthesize
	@mkdir -p $(1)
	@echo "synthesis: $(2) with MISS_ENTRIES=$(MISS_ENTRIES) into $(1)"
	env SYNTH_DIR=$(1) RTL_DIR=$(2) SDC_FILE=$(3) MISS_ENTRIES=$(MISS_ENTRIES) NUM_CORES=$(NUM_CORES) \
	  $(if $(4),BANNED_CELLS=$(word 1,$(4)) SET_RC_TCL=$(word 2,$(4))) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(GATESYN) $(VTU_ROOT)/tools/synth.tcl >$(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log
endef

# Layout script call
# $(call layout_script,SCRIPT,LOG): one session of the layout tool.
define layout_script
	$(LAYPNR) -exit $(1) >$(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Tool versions
# They go into every stamp, so a new tool redoes the stages it runs.
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1) $(shell $(LAYPNR) -version 2>&1 | head -1)

# Content stamps
# $(call content_stamp,STAMP,FILES,WORDS) rewrites STAMP only when the checksums of FILES or the WORDS differ
# from those it holds. Stages depend on stamps, so they are redone when their inputs change in content, never
# because of a date. Sign-off chains that run side by side can stamp the same file at once, so each writes its own
# new copy and moves it into place whole.
define content_stamp
	@mkdir -p $(dir $(1))
	@new=$(1).$$$$.new; { sha256sum $(2) | sed 's| .*/| |'; echo '$(3)'; } >$$new; \
	if cmp -s $$new $(1); then rm $$new; else mv -f $$new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef
