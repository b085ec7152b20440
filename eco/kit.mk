# Kit update and ECO checks

VTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin content_stamp),undefined)
include $(VTU_ROOT)/tools/tools.mk
endif
ifeq ($(origin expect_failure),undefined)
include $(VTU_ROOT)/checks/checks.mk
endif

KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_BUILD := $(VTU_ROOT)/build/eco/kit
KIT_CASES := $(VTU_ROOT)/tests/cases
ECO_FINAL_DEF ?= $(VTU_ROOT)/build/eco/6_final.def
FROZEN_DEF ?= $(VTU_ROOT)/build/flow/6_final.def

.PHONY: kit-update check-kit-update check-kit-update-case check-banned check-banned-case check-eco-share \
  check-eco-share-case FORCE

# Derived kit files
# The stamp holds the checksums of every kit file that the derivation reads, so the files are derived again
# only when the kit or the script changes.
KIT_INPUTS = $(sort $(foreach vt,RVT LVT SLVT,$(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_*_nldm_*.lib \
  $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_*_nldm_*.lib.gz))) \
  $(addprefix $(KIT_PLATFORM)/,config.mk rcx_patterns.rules setRC.tcl) $(VTU_ROOT)/eco/kit_update.py
$(KIT_BUILD)/stamps/kit.sum: FORCE
	$(call content_stamp,$@,$(KIT_INPUTS),)

$(KIT_BUILD)/kit_update.txt: $(KIT_BUILD)/stamps/kit.sum
	python3 $(VTU_ROOT)/eco/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT_BUILD) >$(KIT_BUILD)/kit_update.log 2>&1 \
	  || { tail -20 $(KIT_BUILD)/kit_update.log; exit 1; }
	@cat $@

kit-update: $(KIT_BUILD)/kit_update.txt

# Derived files against the kit
check-kit-update: $(KIT_BUILD)/kit_update.txt
	python3 $(VTU_ROOT)/checks/kit_update_check.py --platform $(KIT_PLATFORM) --derived $(KIT_BUILD)

check-kit-update-case: $(KIT_BUILD)/kit_update.txt
	python3 $(KIT_CASES)/kit_update_bad/perturb.py --derived $(KIT_BUILD) --out $(VTU_ROOT)/build/eco/kit_cases
	$(call expect_failure,check-kit-update-case-rules,python3 $(VTU_ROOT)/checks/kit_update_check.py \
	  --platform $(KIT_PLATFORM) --derived $(VTU_ROOT)/build/eco/kit_cases/upper_layer)
	$(call expect_failure,check-kit-update-case-list,python3 $(VTU_ROOT)/checks/kit_update_check.py \
	  --platform $(KIT_PLATFORM) --derived $(VTU_ROOT)/build/eco/kit_cases/edited_list)
	$(call expect_failure,check-kit-update-case-extra,python3 $(VTU_ROOT)/checks/kit_update_check.py \
	  --platform $(KIT_PLATFORM) --derived $(VTU_ROOT)/build/eco/kit_cases/extra_list)

# Banned cells in the final layout
check-banned: $(KIT_BUILD)/kit_update.txt
	python3 $(VTU_ROOT)/checks/banned_check.py $(ECO_FINAL_DEF) --banned $(KIT_BUILD)/banned_cells.txt

check-banned-case: $(KIT_BUILD)/kit_update.txt
	$(call expect_failure,check-banned-case,python3 $(VTU_ROOT)/checks/banned_check.py \
	  $(KIT_CASES)/banned_bad/netlist.v --banned $(KIT_BUILD)/banned_cells.txt)
	$(call expect_failure,check-banned-case-function,python3 $(VTU_ROOT)/checks/banned_check.py \
	  $(KIT_CASES)/banned_bad/netlist_function.v --banned $(KIT_BUILD)/banned_cells.txt)

# Instances added or changed by the ECO
check-eco-share:
	python3 $(VTU_ROOT)/checks/eco_share_check.py --frozen $(FROZEN_DEF) --eco $(ECO_FINAL_DEF)

check-eco-share-case:
	$(call expect_failure,check-eco-share-case,python3 $(VTU_ROOT)/checks/eco_share_check.py \
	  --frozen $(KIT_CASES)/eco_share_bad/frozen.def --eco $(KIT_CASES)/eco_share_bad/eco.def)
