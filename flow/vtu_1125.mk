# vtu_1125 on ASAP7 after the kit update

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Miss table
export MISS_ENTRIES = 16

# Constraints
# The grade's functional file sets the 888 ps core period and reads the shared one. The flow reads the two joined
# in the build folder.
export SDC_FILE = $(VTU_BUILD)/vtu_func.sdc

# Floorplan
# Until the grade's RTL freeze the floorplan script works the outline out from the start utilization and the
# aspect ratio. make freeze-outline then writes what it gave into the settings included here. FREEZE_OUTLINE=1
# leaves them out.
GRADE_OUTLINE := $(dir $(lastword $(MAKEFILE_LIST)))vtu_1125_outline.mk
ifeq ($(FREEZE_OUTLINE)$(wildcard $(GRADE_OUTLINE)),$(GRADE_OUTLINE))
include $(GRADE_OUTLINE)
else
undefine DIE_AREA
undefine CORE_AREA
unexport DIE_AREA CORE_AREA
endif

# Kit update
# The grade is built on the updated kit from synthesis on, as vtu_miss16 is: banned cells join the barred ones,
# and the flow runs on a copy of the platform whose layer RC and extraction rules are the derived ones.
KIT_DIR = $(VTU_ROOT)/build/eco/kit
export PLATFORM_DIR = $(VTU_ROOT)/build/vtu_1125/platform
override DONT_USE_CELLS += $(shell cat $(KIT_DIR)/banned_cells.txt)
