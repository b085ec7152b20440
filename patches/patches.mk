# Derivative RTL

VTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PATCHES_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ifeq ($(origin content_stamp),undefined)
include $(VTU_ROOT)/tools/tools.mk
endif

DERIVATIVE := vtu_miss16
DERIVATIVE_BUILD := $(VTU_ROOT)/build/$(DERIVATIVE)
DERIVATIVE_SOURCES := $(sort $(wildcard $(VTU_ROOT)/rtl/*.sv))
DERIVATIVE_PATCHES := $(sort $(wildcard $(VTU_ROOT)/patches/$(DERIVATIVE)/*.patch))
DERIVATIVE_FILES := $(addprefix $(DERIVATIVE_BUILD)/rtl/,$(notdir $(DERIVATIVE_SOURCES)))

.PHONY: derivative-rtl FORCE

# Sources and patches
# The stamp holds the checksums and names of the released RTL files and of the patches, so the copy is made again
# only when one of them changes in content, or a patch is added, renamed or removed.
$(DERIVATIVE_BUILD)/stamps/rtl.sum: FORCE
	$(call content_stamp,$@,$(DERIVATIVE_SOURCES) $(DERIVATIVE_PATCHES) $(PATCHES_MAKEFILE),)

# Copy the released RTL and apply the patches in name order
# The old copy is removed first, and the new one is patched in a folder of its own and moved into place only when
# every patch applied without fuzz. A patch that no longer fits stops the build and leaves no copy behind.
$(DERIVATIVE_FILES) &: $(DERIVATIVE_BUILD)/stamps/rtl.sum
	@test -n "$(DERIVATIVE_PATCHES)" || { echo "derivative-rtl: no patches in $(VTU_ROOT)/patches/$(DERIVATIVE)"; exit 1; }
	@rm -rf $(DERIVATIVE_BUILD)/rtl $(DERIVATIVE_BUILD)/patching && mkdir -p $(DERIVATIVE_BUILD)/patching/rtl
	@cp $(DERIVATIVE_SOURCES) $(DERIVATIVE_BUILD)/patching/rtl/
	@for file in $(DERIVATIVE_PATCHES); do \
	  echo "derivative-rtl: applying $$(basename $$file)"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(DERIVATIVE_BUILD)/patching \
	    -i $$file >$(DERIVATIVE_BUILD)/patching/patch.log 2>&1 \
	    || { cat $(DERIVATIVE_BUILD)/patching/patch.log; echo "derivative-rtl: $$(basename $$file) does not apply"; exit 1; }; \
	done
	@rm -rf $(DERIVATIVE_BUILD)/rtl && mv $(DERIVATIVE_BUILD)/patching/rtl $(DERIVATIVE_BUILD)/rtl
	@rm -rf $(DERIVATIVE_BUILD)/patching
	@echo "derivative-rtl: $(words $(DERIVATIVE_PATCHES)) patches applied in $(DERIVATIVE_BUILD)/rtl"

derivative-rtl: $(DERIVATIVE_FILES)
