# Physical design flow

VTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin synthesize),undefined)
include $(VTU_ROOT)/tools/tools.mk
endif
ifeq ($(origin LEVEL_FUNC_SDC),undefined)
include $(VTU_ROOT)/constraints/constraints.mk
endif

# Level
# vtu is release 1.0 and builds in build/flow. A derivative builds in a folder of its own from its patched copy
# of the RTL, with its own settings file that includes those of vtu.
LEVEL ?= vtu
ifeq ($(LEVEL),vtu)
FLOW_BUILD := $(VTU_ROOT)/build/flow
FLOW_CONFIG := $(VTU_ROOT)/flow/config.mk
RTL_DIR ?= $(VTU_ROOT)/rtl
MISS_ENTRIES ?= 8
SYNTH_KIT_FILES :=
else
FLOW_BUILD := $(VTU_ROOT)/build/$(LEVEL)/flow
FLOW_CONFIG := $(VTU_ROOT)/flow/$(LEVEL).mk
RTL_DIR := $(VTU_ROOT)/build/$(SOURCE_LEVEL)/rtl
override MISS_ENTRIES := $(shell sed -n 's/^export MISS_ENTRIES = //p' $(FLOW_CONFIG))
SYNTH_KIT_FILES := $(addprefix $(VTU_ROOT)/build/eco/kit/,banned_cells.txt setRC.tcl)
endif
# A level on another level's outline takes that level's synthesized netlist.
NETLIST_SOURCE := $(if $(filter-out $(LEVEL),$(SOURCE_LEVEL)),$(VTU_ROOT)/build/$(SOURCE_LEVEL)/flow/synth)
# Scripts of the floorplan stage that a level adds in its settings, in hooks that the others leave unset, and
# the make variables that choose them
FLOORPLAN_LEVEL_SCRIPTS_vtu_1125_compact := miss_region.tcl
FLOORPLAN_LEVEL_WORDS_vtu_1125_compact = MISS_REGION=$(or $(MISS_REGION),off) $(if $(filter-out off,$(MISS_REGION)),\
  $(foreach setting,DENSITY GROWTH AREA CELLS,MISS_REGION_$(setting)=$(MISS_REGION_$(setting))))
STAMPS := $(FLOW_BUILD)/stamps
RESULTS := $(FLOW_BUILD)/orfs/results/asap7/vtu/base
REPORTS := $(FLOW_BUILD)/orfs/reports/asap7/vtu/base
FUNC_SDC := $(LEVEL_FUNC_SDC)
FUNC_SDC_FILES := $(LEVEL_FUNC_SDC_FILES)
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/vtu*.sv))
FLOW_OUTLINE := $(wildcard $(VTU_ROOT)/flow/$(LEVEL)_outline.mk)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  VTU_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)

SIGNOFF_JOBS ?= 8

.PHONY: synth synth-netlist floorplan freeze-outline place trial-report trial-map cts route eco final picture layout-picture signoff-run check-floorplan \
  check-floorplan-case FORCE
synth: $(FLOW_BUILD)/1_synth.def
synth-netlist: $(FLOW_BUILD)/synth/vtu.v
floorplan: $(FLOW_BUILD)/2_floorplan.def
place: $(FLOW_BUILD)/3_place.def
cts: $(FLOW_BUILD)/4_cts.def
route: $(FLOW_BUILD)/5_route.def
eco: $(FLOW_BUILD)/5_eco.def
final: $(FLOW_BUILD)/6_final.gds
picture: $(FLOW_BUILD)/placement.png
LAYOUT_PICTURE := $(VTU_ROOT)/doc/images/$(if $(filter vtu,$(LEVEL)),layout.png,layout_$(LEVEL:vtu_%=%).png)
layout-picture: $(LAYOUT_PICTURE)

# Write a stage's database and DEF
# $(call save_stage,STAGE)
define save_stage
	cp $(RESULTS)/$(1).odb $(FLOW_BUILD)/$(1).odb
	cp $(RESULTS)/$(1).sdc $(FLOW_BUILD)/$(1).sdc
	ODB=$(FLOW_BUILD)/$(1).odb DEF=$(FLOW_BUILD)/$(1).def $(call layout_script,$(VTU_ROOT)/flow/write_def.tcl,$(FLOW_BUILD)/$(1).def.log)
endef

# Synthesis
# Platform of the updated kit
# A derivative's flow runs on links to the kit's platform, with the derived layer RC and extraction rules in
# place of the kit's own.
LEVEL_PLATFORM := $(VTU_ROOT)/build/$(LEVEL)/platform
$(LEVEL_PLATFORM)/setRC.tcl: $(VTU_ROOT)/build/eco/kit/kit_update.txt
	rm -rf $(LEVEL_PLATFORM) && mkdir -p $(dir $(LEVEL_PLATFORM))
	cp -rs $(FLOW_HOME)/platforms/asap7 $(LEVEL_PLATFORM)
	rm $(LEVEL_PLATFORM)/setRC.tcl $(LEVEL_PLATFORM)/rcx_patterns.rules
	cp $(VTU_ROOT)/build/eco/kit/rcx_patterns.rules $(VTU_ROOT)/build/eco/kit/setRC.tcl $(LEVEL_PLATFORM)/

# Functional constraints of the flow
# The flow copies its SDC into its results folder and reads the copy, where a file that it sources is not found.
# A level whose functional file reads the shared one therefore gets both joined in one file in its build folder,
# rewritten only when it changes.
ifeq ($(words $(FUNC_SDC_FILES)),1)
FLOW_FUNC_SDC := $(FUNC_SDC)
else
FLOW_FUNC_SDC := $(FLOW_BUILD)/vtu_func.sdc
$(FLOW_FUNC_SDC): FORCE
	@mkdir -p $(@D)
	@{ sed '/^source .*vtu_func.sdc/d' $(FUNC_SDC); cat $(filter-out $(FUNC_SDC),$(FUNC_SDC_FILES)); } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "constraints: $@ written"; fi
endif

# A derivative's RTL copy and its platform are made first.
ifeq ($(NETLIST_SOURCE),)
$(STAMPS)/netlist.sum: $(if $(SYNTH_KIT_FILES),derivative-rtl $(LEVEL_PLATFORM)/setRC.tcl) $(filter $(FLOW_BUILD)/%,$(FLOW_FUNC_SDC)) FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(VTU_ROOT)/tools/synth.tcl $(FUNC_SDC_FILES) $(SYNTH_KIT_FILES),MISS_ENTRIES=$(MISS_ENTRIES) $(TOOL_VERSIONS))

$(FLOW_BUILD)/synth/vtu.v: $(STAMPS)/netlist.sum
	$(call synthesize,$(FLOW_BUILD)/synth,$(RTL_DIR),$(FLOW_FUNC_SDC),$(SYNTH_KIT_FILES))
	cp $@ $(FLOW_BUILD)/vtu.synth.v
else
# A level on another level's outline has its source level synthesize, and copies the netlist with the synthesis
# folder, whose stages the equivalence proof reads.
$(STAMPS)/netlist.sum: $(LEVEL_PLATFORM)/setRC.tcl $(filter $(FLOW_BUILD)/%,$(FLOW_FUNC_SDC)) FORCE
	$(MAKE) --no-print-directory -C $(VTU_ROOT) LEVEL=$(SOURCE_LEVEL) NUM_CORES=$(NUM_CORES) synth-netlist
	$(call content_stamp,$@,$(NETLIST_SOURCE)/vtu.v,)

$(FLOW_BUILD)/synth/vtu.v: $(STAMPS)/netlist.sum
	rm -rf $(FLOW_BUILD)/synth && mkdir -p $(FLOW_BUILD)
	cp -r $(NETLIST_SOURCE) $(FLOW_BUILD)/synth
	@echo "synthesis: $(LEVEL) takes the netlist of $(SOURCE_LEVEL)"
	cp $@ $(FLOW_BUILD)/vtu.synth.v
endif

$(STAMPS)/synth.sum: $(FLOW_BUILD)/synth/vtu.v FORCE
	$(call content_stamp,$@,$< $(FUNC_SDC_FILES) $(sort $(VTU_ROOT)/flow/config.mk $(FLOW_CONFIG)) $(FLOW_OUTLINE),$(TOOL_VERSIONS))

$(FLOW_BUILD)/1_synth.def: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call save_stage,1_synth)

# Floorplan, macros, pins, scan swap and power grid
$(STAMPS)/floorplan.sum: $(FLOW_BUILD)/1_synth.def FORCE
	$(call content_stamp,$@,$(STAMPS)/synth.sum $(addprefix $(VTU_ROOT)/flow/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl check_grid.tcl \
	  $(FLOORPLAN_LEVEL_SCRIPTS_$(LEVEL))),$(FLOORPLAN_LEVEL_WORDS_$(LEVEL)))

$(FLOW_BUILD)/2_floorplan.def: $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan
	$(call save_stage,2_floorplan)

# Outline at RTL freeze
# The floorplan runs once more in a folder of its own without the pinned outline, and the outline that the
# script works out is written into the level's settings.
OUTLINE_BUILD := $(FLOW_BUILD)/outline
freeze-outline: $(FLOW_BUILD)/synth/vtu.v
	rm -rf $(OUTLINE_BUILD) && mkdir -p $(OUTLINE_BUILD)/synth
	cp $< $(OUTLINE_BUILD)/synth/vtu.v
	$(if $(filter $(FLOW_BUILD)/%,$(FLOW_FUNC_SDC)),cp $(FLOW_FUNC_SDC) $(OUTLINE_BUILD)/)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) VTU_BUILD=$(OUTLINE_BUILD) \
	  NUM_CORES=$(NUM_CORES) FREEZE_OUTLINE=1 do-yosys-canonicalize do-yosys do-1_synth do-2_1_floorplan \
	  >$(OUTLINE_BUILD)/floorplan.log 2>&1 || { tail -20 $(OUTLINE_BUILD)/floorplan.log; exit 1; }
	python3 $(VTU_ROOT)/flow/freeze_outline.py $(OUTLINE_BUILD)/floorplan.log --level $(LEVEL) \
	  --out $(VTU_ROOT)/flow/$(LEVEL)_outline.mk

# Global placement, scan stitch, repair and detailed placement
$(STAMPS)/place.sum: $(FLOW_BUILD)/2_floorplan.def FORCE
	$(call content_stamp,$@,$(STAMPS)/floorplan.sum $(addprefix $(VTU_ROOT)/flow/,scan_stitch.tcl scan_common.tcl) \
	  $(VTU_ROOT)/tools/report_place.tcl,)

$(FLOW_BUILD)/3_place.def: $(STAMPS)/place.sum
	$(ORFS) do-place
	$(call save_stage,3_place)
	cp $(REPORTS)/3_place_summary.rpt $(FLOW_BUILD)/3_place.rpt
	@head -4 $(FLOW_BUILD)/3_place.rpt

# Placed timing of the watched ends
trial-report: $(FLOW_BUILD)/3_place.def
	$(call restore_stage,3_place)
	$(ORFS) run RUN_SCRIPT=$(VTU_ROOT)/flow/trial_report.tcl RUN_LOG_NAME_STEM=3_trial TRIAL_REPORT=$(FLOW_BUILD)/3_trial.rpt \
	  >$(FLOW_BUILD)/3_trial.log 2>&1 || { tail -20 $(FLOW_BUILD)/3_trial.log; exit 1; }
	@head -44 $(FLOW_BUILD)/3_trial.rpt

# Density, congestion and static drop by region of the north band
# The drop is read at the slow corner with the default activity, and the congestion from the last global route.
TRIAL_CONGESTION = $(wildcard $(REPORTS)/congestion.rpt)
trial-map: $(FLOW_BUILD)/3_place.def
	$(call restore_stage,3_place)
	$(ORFS) run RUN_SCRIPT=$(VTU_ROOT)/flow/ir_trial.tcl RUN_LOG_NAME_STEM=3_ir IR_STAGE=3_place IR_DIR=$(FLOW_BUILD) \
	  >$(FLOW_BUILD)/3_ir.log 2>&1 || { tail -20 $(FLOW_BUILD)/3_ir.log; exit 1; }
	@grep -h "^Net \|Percentage drop" $(FLOW_BUILD)/3_ir.log
	python3 $(VTU_ROOT)/flow/placement_map.py $< --lef $(CHECK_LEFS) --bin 2.16 --image $(FLOW_BUILD)/placement_map.png \
	  --voltage VDD=$(FLOW_BUILD)/VDD.csv VSS=$(FLOW_BUILD)/VSS.csv \
	  $(if $(TRIAL_CONGESTION),--congestion $(TRIAL_CONGESTION) --congestion-image $(FLOW_BUILD)/congestion_map.png) \
	  | tee $(FLOW_BUILD)/3_map.rpt

# Put a saved stage back into the flow's results
# $(call restore_stage,STAGE)
define restore_stage
	mkdir -p $(RESULTS)
	cmp -s $(FLOW_BUILD)/$(1).odb $(RESULTS)/$(1).odb || cp $(FLOW_BUILD)/$(1).odb $(RESULTS)/$(1).odb
	cmp -s $(FLOW_BUILD)/$(1).sdc $(RESULTS)/$(1).sdc || cp $(FLOW_BUILD)/$(1).sdc $(RESULTS)/$(1).sdc
endef

# Clock tree, SRAM clocks and repair at both corners
CTS_SCRIPTS = $(addprefix $(VTU_ROOT)/flow/,cts_prepare.tcl cts_finish.tcl scan_order.tcl clock_arrival.tcl clock_report.tcl) \
  $(VTU_ROOT)/tools/tools.mk
$(STAMPS)/cts.sum: $(FLOW_BUILD)/3_place.def FORCE
	$(call content_stamp,$@,$(STAMPS)/place.sum $(CTS_SCRIPTS),)

$(FLOW_BUILD)/4_cts.def: $(STAMPS)/cts.sum
	$(call restore_stage,3_place)
	$(ORFS) do-cts
	$(call save_stage,4_cts)
	cp $(REPORTS)/4_clock.rpt $(FLOW_BUILD)/4_clock.rpt
	@head -4 $(FLOW_BUILD)/4_clock.rpt

# Global route, detailed route, antennas and filler cells
$(STAMPS)/route.sum: $(FLOW_BUILD)/4_cts.def FORCE
	$(call content_stamp,$@,$(STAMPS)/cts.sum,)

$(FLOW_BUILD)/5_route.def: $(STAMPS)/route.sum
	$(call restore_stage,4_cts)
	$(ORFS) do-route
	$(call save_stage,5_route)

# Repair on extracted wires after routing
$(STAMPS)/eco.sum: $(FLOW_BUILD)/5_route.def FORCE
	$(call content_stamp,$@,$(STAMPS)/route.sum $(VTU_ROOT)/tools/eco.tcl,)

$(FLOW_BUILD)/5_eco.def: $(STAMPS)/eco.sum
	$(call restore_stage,5_route)
	$(ORFS) run RUN_SCRIPT=$(VTU_ROOT)/tools/eco.tcl RUN_LOG_NAME_STEM=5_4_eco >$(FLOW_BUILD)/5_eco.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/5_eco.log; exit 1; }
	$(call save_stage,5_eco)
	@grep -A2 "^eco: " $(FLOW_BUILD)/5_eco.log

# Extraction, final report and GDS
# The final report starts from the flow's routed database, so the repaired one takes its name. The GDS merge reads
# the final DEF, which the flow's own targets do not order before it, so the two run one after the other even
# under a parallel make.
$(STAMPS)/final.sum: $(FLOW_BUILD)/5_eco.def FORCE
	$(call content_stamp,$@,$(STAMPS)/eco.sum $(VTU_ROOT)/flow/final_prepare.tcl $(VTU_ROOT)/flow/final_summary.tcl,)

$(FLOW_BUILD)/6_final.gds: $(STAMPS)/final.sum
	$(call restore_stage,5_eco)
	cp $(RESULTS)/5_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_eco.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(FLOW_BUILD)/
	cp $(RESULTS)/6_final.spef $(FLOW_BUILD)/6_final.spef
	cp $(REPORTS)/6_summary.rpt $(REPORTS)/6_clock.rpt $(FLOW_BUILD)/
	cp $(RESULTS)/6_final.gds $@
	@head -3 $(FLOW_BUILD)/6_summary.rpt

# Layout picture
# The drawing is cut to 32 colours, which keeps the committed picture near 130 KB, and written without time
# stamps, so that a rebuild gives the same file.
$(LAYOUT_PICTURE): $(FLOW_BUILD)/6_final.gds $(VTU_ROOT)/flow/layout_picture.tcl
	mkdir -p $(dir $@)
	DEF=$(FLOW_BUILD)/6_final.def IMAGE=$(FLOW_BUILD)/layout_full.png PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_VIEWER) -no_splash -exit $(VTU_ROOT)/flow/layout_picture.tcl \
	  >$(FLOW_BUILD)/layout_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/layout_picture.log; exit 1; }
	convert $(FLOW_BUILD)/layout_full.png -strip -define png:exclude-chunks=date,time -colors 32 png8:$@

# Whole sign-off of the final layout
signoff-run: $(FLOW_BUILD)/6_final.gds $(LAYOUT_PICTURE)
	cd $(VTU_ROOT) && signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(LEVEL)

# Placement picture
# It is a working picture and stays in the build folder.
$(FLOW_BUILD)/placement.png: $(FLOW_BUILD)/3_place.def $(VTU_ROOT)/flow/picture.tcl
	mkdir -p $(dir $@)
	DEF=$< IMAGE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_VIEWER) -no_splash -exit $(VTU_ROOT)/flow/picture.tcl >$(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

# Floorplan and scan check
CHECK_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_128x64.lef \
  fakeregfile_128x64.lef)
check-floorplan: $(FLOW_BUILD)/3_place.def
	python3 $(VTU_ROOT)/flow/check_floorplan.py --config $(FLOW_CONFIG) \
	  --floorplan $(FLOW_BUILD)/2_floorplan.def --placed $< --lef $(CHECK_LEFS) --utilization $(START_UTILIZATION_CHECK)

# Show the check failing on a bad floorplan
BAD_FLOORPLAN := $(VTU_ROOT)/tests/cases/floorplan_bad
check-floorplan-case:
	@if python3 $(VTU_ROOT)/flow/check_floorplan.py --config $(BAD_FLOORPLAN)/settings.mk \
	  --floorplan $(BAD_FLOORPLAN)/layout.def --placed $(BAD_FLOORPLAN)/layout.def --lef $(CHECK_LEFS) \
	  --utilization $(START_UTILIZATION_CHECK); then \
	  echo "check-floorplan-case: the check passed a bad floorplan"; exit 1; \
	else echo "check-floorplan-case: the check failed on the bad floorplan, as it must"; fi
