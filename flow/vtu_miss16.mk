# vtu_miss16 on ASAP7 after the kit update

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Miss table
export MISS_ENTRIES = 16

# Floorplan
# The floorplan script works the outline out from the start utilization and the aspect ratio. At the
# derivative's RTL freeze, make freeze-outline wrote what it gave into the settings included here, so that no
# rebuild drifts from it. FREEZE_OUTLINE=1 leaves them out.
ifeq ($(FREEZE_OUTLINE),1)
undefine DIE_AREA
undefine CORE_AREA
unexport DIE_AREA CORE_AREA
else
include $(dir $(lastword $(MAKEFILE_LIST)))vtu_miss16_outline.mk
endif

# Kit update
# The derivative is built on the updated kit from synthesis on. The banned cells join the barred ones. The flow's
# scripts read the layer RC and the extraction rules from the platform folder, so the flow runs on a copy of the
# platform in the build folder whose two files are those derived with 10% more capacitance on M1 to M7.
KIT_DIR = $(VTU_ROOT)/build/eco/kit
export PLATFORM_DIR = $(VTU_ROOT)/build/vtu_miss16/platform
override DONT_USE_CELLS += $(shell cat $(KIT_DIR)/banned_cells.txt)
