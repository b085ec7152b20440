# Derivative RTL

VTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PATCHES_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ifeq ($(origin content_stamp),undefined)
include $(VTU_ROOT)/tools/tools.mk
endif

# Patch sets of each derivative
# A level's copy of the released RTL takes the patch sets in the order given, each set in name order. The speed
# grade is the 16-entry derivative with patches of its own on top.
DERIVATIVES := vtu_miss16 vtu_1125
PATCH_SETS_vtu_miss16 := vtu_miss16
PATCH_SETS_vtu_1125 := vtu_miss16 vtu_1125
DERIVATIVE_SOURCES := $(sort $(wildcard $(VTU_ROOT)/rtl/*.sv))

.PHONY: derivative-rtl FORCE

# $(call level_patches,LEVEL): the level's patches in the order they are applied
level_patches = $(foreach set,$(PATCH_SETS_$(1)),$(sort $(wildcard $(VTU_ROOT)/patches/$(set)/*.patch)))

# $(call level_rtl,LEVEL): the stamp and the patched copy of one level
# The stamp holds the checksums and names of the released RTL files and of the patches, so the copy is made again
# only when one of them changes in content, or a patch is added, renamed or removed. The old copy is removed
# first, and the new one is patched in a folder of its own and moved into place only when every patch applied
# without fuzz. A patch that no longer fits stops the build and leaves no copy behind.
define level_rtl
$(VTU_ROOT)/build/$(1)/stamps/rtl.sum: FORCE
	$$(call content_stamp,$$@,$(DERIVATIVE_SOURCES) $(call level_patches,$(1)) $(PATCHES_MAKEFILE),)

$(addprefix $(VTU_ROOT)/build/$(1)/rtl/,$(notdir $(DERIVATIVE_SOURCES))) &: $(VTU_ROOT)/build/$(1)/stamps/rtl.sum
	@rm -rf $(VTU_ROOT)/build/$(1)/rtl $(VTU_ROOT)/build/$(1)/patching
	@mkdir -p $(VTU_ROOT)/build/$(1)/patching/rtl
	@cp $(DERIVATIVE_SOURCES) $(VTU_ROOT)/build/$(1)/patching/rtl/
	@for file in $(call level_patches,$(1)); do \
	  echo "derivative-rtl: $(1), applying $$$$(basename $$$$(dirname $$$$file))/$$$$(basename $$$$file)"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(VTU_ROOT)/build/$(1)/patching \
	    -i $$$$file >$(VTU_ROOT)/build/$(1)/patching/patch.log 2>&1 \
	    || { cat $(VTU_ROOT)/build/$(1)/patching/patch.log; echo "derivative-rtl: $$$$(basename $$$$file) does not apply"; exit 1; }; \
	done
	@rm -rf $(VTU_ROOT)/build/$(1)/rtl && mv $(VTU_ROOT)/build/$(1)/patching/rtl $(VTU_ROOT)/build/$(1)/rtl
	@rm -rf $(VTU_ROOT)/build/$(1)/patching
	@echo "derivative-rtl: $(1), $(words $(call level_patches,$(1))) patches applied in $(VTU_ROOT)/build/$(1)/rtl"

derivative-rtl: $(addprefix $(VTU_ROOT)/build/$(1)/rtl/,$(notdir $(DERIVATIVE_SOURCES)))
endef

# The 16-entry derivative's own patches must be there, since it is nothing without them.
ifeq ($(strip $(call level_patches,vtu_miss16)),)
$(error derivative-rtl: no patches in $(VTU_ROOT)/patches/vtu_miss16)
endif
$(foreach level,$(DERIVATIVES),$(eval $(call level_rtl,$(level))))
