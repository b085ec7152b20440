# Hand-off views

VTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin layout_script),undefined)
include $(VTU_ROOT)/tools/tools.mk
endif
ifeq ($(origin views_script),undefined)
include $(VTU_ROOT)/tools/views.mk
endif
ifeq ($(origin LEVEL_FUNC_SDC),undefined)
include $(VTU_ROOT)/constraints/constraints.mk
endif

# Sources and output of each level
# The views of vtu stand for the database after the kit-update ECO, and the database that the ECO started from
# is kept beside them. A derivative is built on the updated kit from synthesis on, so its views come from its
# own flow build, with no ECO and no frozen database. The reset-token ECO's views come from its ECO build, with
# vtu_eco's database, which it started from, beside them.
LEVEL ?= vtu
ifeq ($(LEVEL),vtu)
VIEWS_SOURCE ?= $(VTU_ROOT)/build/eco
FROZEN_DIR ?= $(VTU_ROOT)/build/flow
VIEWS_FROZEN ?= $(FROZEN_DIR)
VIEWS_DIR ?= $(VTU_ROOT)/build/views
VIEWS_RULES ?= $(wildcard $(VIEWS_SOURCE)/kit/rcx_patterns.rules)
else ifeq ($(LEVEL),vtu_token_eco)
VIEWS_SOURCE ?= $(VTU_ROOT)/build/vtu_token_eco/eco
VIEWS_FROZEN ?= $(VTU_ROOT)/build/eco
VIEWS_DIR ?= $(VTU_ROOT)/build/vtu_token_eco/views
VIEWS_RULES ?= $(VTU_ROOT)/build/eco/kit/rcx_patterns.rules
else
VIEWS_SOURCE ?= $(VTU_ROOT)/build/$(LEVEL)/flow
VIEWS_FROZEN ?=
VIEWS_DIR ?= $(VTU_ROOT)/build/$(LEVEL)/views
VIEWS_RULES ?= $(VTU_ROOT)/build/eco/kit/rcx_patterns.rules
endif
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_STAMPS = $(VIEWS_WORK)/stamps
VIEWS_DATABASE = $(VIEWS_SOURCE)/6_final.odb
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_CORNERS := SS TT FF
VIEWS_MODEL_CORNERS := SS FF
VIEWS_MODES := func shift
VIEWS_SCRIPTS := $(VTU_ROOT)/handoff

# Constraints of each mode
# $(call views_sdc,MODE): the file that the mode reads, and $(call views_sdc_files,MODE) every file it takes
views_sdc = $(if $(filter func,$(1)),$(LEVEL_FUNC_SDC),$(VTU_ROOT)/constraints/vtu_$(1).sdc)
views_sdc_files = $(if $(filter func,$(1)),$(LEVEL_FUNC_SDC_FILES),$(VTU_ROOT)/constraints/vtu_$(1).sdc)

# Parasitics of the kit update
# Each corner's SPEF is taken from the source where it has one. A build on the updated kit has one SPEF,
# extracted with its rules, which serves every corner. VIEWS_EXTRACT=1 extracts anew with those rules instead.
VIEWS_EXTRACT ?= 0

# Cell Liberty of a corner
# $(call views_liberty,CORNER): every threshold, then the SRAM views, which are typical at every corner.
views_liberty = $(foreach vt,LVT RVT SLVT,$(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 OA_$(vt)_$(1)_nldm_211120 \
  SIMPLE_$(vt)_$(1)_nldm_211120,$(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)) \
  $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64,$(VIEWS_PLATFORM)/lib/NLDM/$(macro).lib)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,vtu.gds vtu.lef vtu.v $(VIEWS_CORNERS:%=vtu_%.spef) \
  $(VIEWS_MODEL_CORNERS:%=vtu_%.lib) $(VIEWS_MODES:%=vtu_%.sdc) \
  $(if $(VIEWS_FROZEN),frozen/vtu.odb frozen/vtu.def frozen/vtu.v frozen/vtu.gds))

.PHONY: views check-views check-views-case FORCE
.PRECIOUS: $(addprefix $(VIEWS_STAMPS)/,copy_%.sum frozen_%.sum spef_%.sum model_%.sum sdc_%.sum)
FORCE:

views: $(VIEWS_FILES)
	@echo "views: $(VIEWS_DIR) holds the $(LEVEL) views of $(VIEWS_SOURCE)$(if $(VIEWS_FROZEN), and the frozen \
	  database of $(VIEWS_FROZEN))"

# Content stamps of the sources
$(VIEWS_STAMPS)/database.sum: FORCE
	@test -f $(VIEWS_DATABASE) || { echo "views: no $(VIEWS_DATABASE); set VIEWS_SOURCE to a finished build"; exit 1; }
	$(call content_stamp,$@,$(VIEWS_DATABASE),$(TOOL_VERSIONS))

$(VIEWS_STAMPS)/copy_%.sum: FORCE
	$(call content_stamp,$@,$(VIEWS_SOURCE)/6_final.$*,)

$(VIEWS_STAMPS)/frozen_%.sum: FORCE
	$(call content_stamp,$@,$(VIEWS_FROZEN)/6_final.$*,)

# Layout and netlist, copied
$(VIEWS_DIR)/vtu.gds: $(VIEWS_STAMPS)/copy_gds.sum
	cp $(VIEWS_SOURCE)/6_final.gds $@

$(VIEWS_DIR)/vtu.v: $(VIEWS_STAMPS)/copy_v.sum
	cp $(VIEWS_SOURCE)/6_final.v $@

$(VIEWS_DIR)/frozen/vtu.%: $(VIEWS_STAMPS)/frozen_%.sum
	@mkdir -p $(@D)
	cp $(VIEWS_FROZEN)/6_final.$* $@

# Abstract
$(VIEWS_STAMPS)/abstract.sum: $(VIEWS_STAMPS)/database.sum FORCE
	$(call content_stamp,$@,$< $(VIEWS_SCRIPTS)/abstract.tcl $(VIEWS_SCRIPTS)/views.mk,)

$(VIEWS_DIR)/vtu.lef: $(VIEWS_STAMPS)/abstract.sum
	@echo "views: abstract of $(VIEWS_DATABASE)"
	$(call views_script,$(VIEWS_SCRIPTS)/abstract.tcl,$(VIEWS_WORK)/abstract.log,ODB=$(VIEWS_DATABASE) LEF=$@)

# Parasitics of each corner
# The kit's rules describe one corner, so one SPEF serves SS, TT and FF unless the source has a corner's own.
ifeq ($(VIEWS_EXTRACT),1)
$(VIEWS_STAMPS)/parasitics.sum: $(VIEWS_STAMPS)/database.sum FORCE
	$(call content_stamp,$@,$< $(VIEWS_RULES) $(VIEWS_SCRIPTS)/extract.tcl $(VIEWS_SCRIPTS)/views.mk,)

$(VIEWS_WORK)/extracted.spef: $(VIEWS_STAMPS)/parasitics.sum
	@echo "views: extraction with $(VIEWS_RULES)"
	$(call views_script,$(VIEWS_SCRIPTS)/extract.tcl,$(VIEWS_WORK)/extract.log,\
	  ODB=$(VIEWS_DATABASE) RULES=$(VIEWS_RULES) SPEF=$@)

$(VIEWS_CORNERS:%=$(VIEWS_DIR)/vtu_%.spef): $(VIEWS_WORK)/extracted.spef
	cp $< $@
else
# $(call views_spef,CORNER): the source's SPEF of the corner, else its one SPEF where updated rules lie beside it
views_spef = $(or $(wildcard $(VIEWS_SOURCE)/$(1).spef),$(if $(VIEWS_RULES),$(VIEWS_SOURCE)/6_final.spef))

$(VIEWS_STAMPS)/spef_%.sum: FORCE
	@test -n "$(call views_spef,$*)" || { echo "views: $(VIEWS_SOURCE) has neither $*.spef nor kit rules"; exit 1; }
	$(call content_stamp,$@,$(call views_spef,$*) $(VIEWS_RULES),)

$(VIEWS_CORNERS:%=$(VIEWS_DIR)/vtu_%.spef): $(VIEWS_DIR)/vtu_%.spef: $(VIEWS_STAMPS)/spef_%.sum
	cp $(call views_spef,$*) $@
endif

# Timing model of each corner
# The model is written from the functional constraints without their driving cells, since a driving cell on the
# clock port would count into every arc, and the top times its own drivers. A level's own functional file is
# joined with the shared one in place of its source line. The writer keeps each port net's
# delay as it is for a sharp edge, but the late delay of a long port net grows with the edge, by up to 8.4 ps
# from 160 ps on. The session therefore also times every input at each edge of VIEWS_EDGES (ps), and the setup
# and hold constraints are taken along the data edge from those figures.
VIEWS_EDGES := 0 5 10 20 40 80 160 240 320

$(VIEWS_STAMPS)/model_%.sum: $(VIEWS_STAMPS)/database.sum $(VIEWS_DIR)/vtu_%.spef FORCE
	$(call content_stamp,$@,$(VIEWS_STAMPS)/database.sum $(VIEWS_DIR)/vtu_$*.spef \
	  $(LEVEL_FUNC_SDC_FILES) /opt/signoff/sdc.tcl $(VIEWS_SCRIPTS)/timing_model.tcl \
	  $(VIEWS_SCRIPTS)/model_edges.py $(VIEWS_SCRIPTS)/views.mk,$(call views_liberty,$*) $(VIEWS_EDGES))

$(VIEWS_MODEL_CORNERS:%=$(VIEWS_DIR)/vtu_%.lib): $(VIEWS_DIR)/vtu_%.lib: $(VIEWS_STAMPS)/model_%.sum
	@echo "views: timing model at $*"
	@mkdir -p $(VIEWS_WORK)
	sed -e '/^set_driving_cell/d' -e '/^source .*vtu_func.sdc/d' $(LEVEL_FUNC_SDC_FILES) >$(VIEWS_WORK)/model_$*.sdc
	@! grep -n 'set_driving_cell' $(VIEWS_WORK)/model_$*.sdc
	$(call views_script,$(VIEWS_SCRIPTS)/timing_model.tcl,$(VIEWS_WORK)/model_$*.log,\
	  LIB_FILES='$(call views_liberty,$*)' ODB=$(VIEWS_DATABASE) SPEF=$(VIEWS_DIR)/vtu_$*.spef \
	  SDC=$(VIEWS_WORK)/model_$*.sdc READ_SDC=$(VIEWS_WORK)/model_$*_read.sdc CORNER=$* \
	  MODEL=$(VIEWS_WORK)/written_$*.lib EDGES='$(VIEWS_EDGES)' EDGE_TIMING=$(VIEWS_WORK)/edges_$*.txt)
	@grep -A2 '^model: $*' $(VIEWS_WORK)/model_$*.log
	python3 $(VIEWS_SCRIPTS)/model_edges.py --model $(VIEWS_WORK)/written_$*.lib \
	  --timing $(VIEWS_WORK)/edges_$*.txt --out $@

# Constraints of each mode, resolved against the built tree at the slow and fast corners
$(VIEWS_STAMPS)/sdc_%.sum: $(VIEWS_STAMPS)/database.sum $(VIEWS_MODEL_CORNERS:%=$(VIEWS_DIR)/vtu_%.spef) FORCE
	$(call content_stamp,$@,$(VIEWS_STAMPS)/database.sum $(VIEWS_MODEL_CORNERS:%=$(VIEWS_DIR)/vtu_%.spef) \
	  $(call views_sdc_files,$*) /opt/signoff/sdc.tcl $(VIEWS_SCRIPTS)/mode_sdc.tcl \
	  $(VIEWS_SCRIPTS)/views.mk,$(foreach corner,$(VIEWS_MODEL_CORNERS),$(call views_liberty,$(corner))))

# write_sdc names the slow corner's library in every driving cell, which then fails to load at the fast corner.
# The library is dropped, so that the cell is found at any corner.
$(VIEWS_MODES:%=$(VIEWS_DIR)/vtu_%.sdc): $(VIEWS_DIR)/vtu_%.sdc: $(VIEWS_STAMPS)/sdc_%.sum
	@echo "views: $* constraints"
	$(call views_script,$(VIEWS_SCRIPTS)/mode_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log,\
	  CORNERS='$(VIEWS_MODEL_CORNERS)' $(foreach corner,$(VIEWS_MODEL_CORNERS),\
	  LIB_FILES_$(corner)='$(call views_liberty,$(corner))' SPEF_$(corner)=$(VIEWS_DIR)/vtu_$(corner).spef) \
	  ODB=$(VIEWS_DATABASE) SDC=$(call views_sdc,$*) OUT=$(VIEWS_WORK)/written_$*.sdc)
	sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $(VIEWS_WORK)/written_$*.sdc >$@

# View check
VIEWS_CHECK = python3 $(VIEWS_SCRIPTS)/check_views.py --views $(VIEWS_DIR) --def $(VIEWS_SOURCE)/6_final.def \
  --tech-lef $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef --session '$(VIEWS_SESSION)' \
  $(if $(VIEWS_FROZEN),,--no-frozen)

check-views: views
	$(VIEWS_CHECK) --work $(VIEWS_WORK)/check \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) '$(call views_liberty,$(corner))')

# Check of the check on a bad slow model
# $(call views_case,NAME,MODEL,PROBLEM): the check with MODEL in place of the slow model must fail and report
# PROBLEM, an extended regular expression.
define views_case
	@echo "check-views-case: $(1)"
	@if $(VIEWS_CHECK) --work $(VIEWS_WORK)/case/$(1) --model SS=$(2) --model-corners SS \
	  --corner SS '$(call views_liberty,SS)' >$(VIEWS_WORK)/case/$(1).log 2>&1; then \
	  tail -20 $(VIEWS_WORK)/case/$(1).log; echo "FAIL check-views-case: the check passed $(1)"; exit 1; \
	elif grep -q '^FAIL ' $(VIEWS_WORK)/case/$(1).log && grep -qE '^  problem: $(3)' $(VIEWS_WORK)/case/$(1).log; \
	then grep -E '^  problem|^FAIL' $(VIEWS_WORK)/case/$(1).log | tail -6; \
	  echo "PASS check-views-case: the check failed on $(1), as it must"; \
	else tail -20 $(VIEWS_WORK)/case/$(1).log; echo "FAIL check-views-case: the check missed $(1)"; exit 1; fi
endef

# The check must fail on a slow model with one setup arc 50 ps late, and on the slow model as the writer left it,
# whose setup constraints follow the input edge too little
check-views-case: views
	@mkdir -p $(VIEWS_WORK)/case
	python3 $(VTU_ROOT)/tests/cases/views_bad/perturb_arc.py $(VIEWS_DIR)/vtu_SS.lib $(VIEWS_WORK)/case/vtu_SS.lib
	$(call views_case,late_arc,$(VIEWS_WORK)/case/vtu_SS.lib,SS: req_valid setup)
	$(call views_case,written_model,$(VIEWS_WORK)/written_SS.lib,SS: \S+ setup (rise|fall) at 250 ps)
