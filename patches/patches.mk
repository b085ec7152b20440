# Derivative RTL

VTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PATCHES_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ifeq ($(origin content_stamp),undefined)
include $(VTU_ROOT)/tools/tools.mk
endif

# Patch sets of each derivative
# A level's copy of the released RTL takes the patch sets in the order given, each set in name order. The speed
# grade is the 16-entry derivative with patches of its own on top. The reset-token ECO patches the RTL and a copy
# of the bench; vtu_token_old is release 1.0's RTL with the patched bench, on which the bench's new runs must fail.
DERIVATIVES := vtu_miss16 vtu_1125 vtu_token_eco vtu_token_old
PATCH_SETS_vtu_miss16 := vtu_miss16
PATCH_SETS_vtu_1125 := vtu_miss16 vtu_1125
PATCH_SETS_vtu_token_eco := token_rtl token_bench
PATCH_SETS_vtu_token_old := token_bench
DERIVATIVE_SOURCES := $(sort $(wildcard $(VTU_ROOT)/rtl/*.sv))

# A set's patches lie in patches/SET unless PATCH_DIR_SET names another folder
PATCH_DIR_token_rtl := $(VTU_ROOT)/eco/vtu_token_eco/rtl
PATCH_DIR_token_bench := $(VTU_ROOT)/eco/vtu_token_eco/bench
patch_dir = $(or $(PATCH_DIR_$(1)),$(VTU_ROOT)/patches/$(1))

# Bench files that a level copies beside the RTL, as paths from the root, so that its patches can change them
LEVEL_BENCH_vtu_token_eco := tb/levels/vtu.sv tb/vtu_ref_model.sv tb/vtu_tb.sv
LEVEL_BENCH_vtu_token_old := $(LEVEL_BENCH_vtu_token_eco)

.PHONY: derivative-rtl FORCE

# $(call level_patches,LEVEL): the level's patches in the order they are applied
level_patches = $(foreach set,$(PATCH_SETS_$(1)),$(sort $(wildcard $(call patch_dir,$(set))/*.patch)))

# $(call level_files,LEVEL): the files of the level's patched copy
level_files = $(addprefix $(VTU_ROOT)/build/$(1)/rtl/,$(notdir $(DERIVATIVE_SOURCES))) \
  $(addprefix $(VTU_ROOT)/build/$(1)/,$(LEVEL_BENCH_$(1)))

# $(call level_rtl,LEVEL): the stamp and the patched copy of one level
# The stamp holds the checksums and names of the released RTL files and of the patches, so the copy is made again
# only when one of them changes in content, or a patch is added, renamed or removed. The old copy is removed
# first, and the new one is patched in a folder of its own and moved into place only when every patch applied
# without fuzz. A patch that no longer fits stops the build and leaves no copy behind.
define level_rtl
$(VTU_ROOT)/build/$(1)/stamps/rtl.sum: FORCE
	$$(call content_stamp,$$@,$(DERIVATIVE_SOURCES) $(addprefix $(VTU_ROOT)/,$(LEVEL_BENCH_$(1))) \
	  $(call level_patches,$(1)) $(PATCHES_MAKEFILE),)

$(call level_files,$(1)) &: $(VTU_ROOT)/build/$(1)/stamps/rtl.sum
	@rm -rf $(VTU_ROOT)/build/$(1)/rtl $(VTU_ROOT)/build/$(1)/tb $(VTU_ROOT)/build/$(1)/patching
	@mkdir -p $(VTU_ROOT)/build/$(1)/patching/rtl
	@cp $(DERIVATIVE_SOURCES) $(VTU_ROOT)/build/$(1)/patching/rtl/
	@$(if $(LEVEL_BENCH_$(1)),cd $(VTU_ROOT) && cp --parents $(LEVEL_BENCH_$(1)) $(VTU_ROOT)/build/$(1)/patching/)
	@for file in $(call level_patches,$(1)); do \
	  echo "derivative-rtl: $(1), applying $$$$(basename $$$$(dirname $$$$file))/$$$$(basename $$$$file)"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(VTU_ROOT)/build/$(1)/patching \
	    -i $$$$file >$(VTU_ROOT)/build/$(1)/patching/patch.log 2>&1 \
	    || { cat $(VTU_ROOT)/build/$(1)/patching/patch.log; echo "derivative-rtl: $$$$(basename $$$$file) does not apply"; exit 1; }; \
	done
	@rm -rf $(VTU_ROOT)/build/$(1)/rtl && mv $(VTU_ROOT)/build/$(1)/patching/rtl $(VTU_ROOT)/build/$(1)/rtl
	@$(if $(LEVEL_BENCH_$(1)),mv $(VTU_ROOT)/build/$(1)/patching/tb $(VTU_ROOT)/build/$(1)/tb)
	@rm -rf $(VTU_ROOT)/build/$(1)/patching
	@echo "derivative-rtl: $(1), $(words $(call level_patches,$(1))) patches applied in $(VTU_ROOT)/build/$(1)"

derivative-rtl: $(call level_files,$(1))
endef

# The 16-entry derivative's own patches must be there, since it is nothing without them.
ifeq ($(strip $(call level_patches,vtu_miss16)),)
$(error derivative-rtl: no patches in $(VTU_ROOT)/patches/vtu_miss16)
endif
ifeq ($(strip $(call level_patches,vtu_token_old)),)
$(error derivative-rtl: no bench patches in $(PATCH_DIR_token_bench))
endif
$(foreach level,$(DERIVATIVES),$(eval $(call level_rtl,$(level))))
