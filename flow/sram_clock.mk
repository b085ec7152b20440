# SRAM clock report

VTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin layout_script),undefined)
include $(VTU_ROOT)/tools/tools.mk
endif

ifeq ($(origin LEVEL_FUNC_SDC),undefined)
include $(VTU_ROOT)/constraints/constraints.mk
endif

# Level
# The report reads a level's final layout with the flow's own extraction and the level's functional constraints.
LEVEL ?= vtu
SRAM_CLOCK_FLOW := $(VTU_ROOT)/build/$(if $(filter vtu,$(LEVEL)),flow,$(LEVEL)/flow)
SRAM_CLOCK_ODB ?= $(SRAM_CLOCK_FLOW)/6_final.odb
SRAM_CLOCK_SPEF_SS ?= $(SRAM_CLOCK_FLOW)/6_final.spef
SRAM_CLOCK_SPEF_FF ?= $(SRAM_CLOCK_FLOW)/6_final.spef
SRAM_CLOCK_SDC ?= $(LEVEL_FUNC_SDC)
SRAM_CLOCK_DIR ?= $(SRAM_CLOCK_FLOW)
SRAM_CLOCK_SCRIPTS = $(addprefix $(VTU_ROOT)/flow/,sram_clock_report.tcl clock_arrival.tcl)

# Liberty of every threshold at a corner, and the SRAM views
# $(call sram_clock_liberty,CORNER) takes the kit's own files, SS or FF.
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
sram_clock_liberty = $(foreach vt,LVT RVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 OA_$(vt)_$(1)_nldm_211120 \
  SIMPLE_$(vt)_$(1)_nldm_211120,$(ASAP7_NLDM)/asap7sc7p5t_$(group).lib.gz)) \
  $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64,$(ASAP7_NLDM)/$(macro).lib)

# Time the macros at one corner
# $(call sram_clock_report,CORNER): one session of the layout tool for each corner.
define sram_clock_report
	@mkdir -p $(SRAM_CLOCK_DIR)
	@echo "sram clock report: $(1) from $(SRAM_CLOCK_ODB) and $(SRAM_CLOCK_SPEF_$(1))"
	@ODB=$(SRAM_CLOCK_ODB) SPEF=$(SRAM_CLOCK_SPEF_$(1)) SDC_FILE=$(SRAM_CLOCK_SDC) REPORT_CORNER=$(1) \
	  LIBERTY_FILES="$(call sram_clock_liberty,$(1))" REPORT=$@ \
	  $(call layout_script,$(VTU_ROOT)/flow/sram_clock_report.tcl,$(SRAM_CLOCK_DIR)/sram_clock_$(1).log)
	@cat $@
endef

.PHONY: sram-clock-report
sram-clock-report: $(SRAM_CLOCK_DIR)/sram_clock_SS.txt $(SRAM_CLOCK_DIR)/sram_clock_FF.txt

$(SRAM_CLOCK_DIR)/sram_clock_SS.txt: $(SRAM_CLOCK_ODB) $(SRAM_CLOCK_SPEF_SS) $(LEVEL_FUNC_SDC_FILES) $(SRAM_CLOCK_SCRIPTS)
	$(call sram_clock_report,SS)

$(SRAM_CLOCK_DIR)/sram_clock_FF.txt: $(SRAM_CLOCK_ODB) $(SRAM_CLOCK_SPEF_FF) $(LEVEL_FUNC_SDC_FILES) $(SRAM_CLOCK_SCRIPTS)
	$(call sram_clock_report,FF)
