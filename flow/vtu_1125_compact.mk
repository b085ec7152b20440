# vtu_1125_compact: the 1.125 GHz grade on the compact outline

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Miss table
export MISS_ENTRIES = 16

# Constraints
# The level is the grade on a smaller die: it reads the grade's functional constraints, joined in its build folder
# as the grade's are, and places the grade's synthesized netlist.
export SDC_FILE = $(VTU_BUILD)/vtu_func.sdc

# Floorplan
# The floorplan script works the outline out from the start utilization and the aspect ratio, as for every
# level, and rounds the core up to whole sites and rows. At 60.2% on the grade's synthesis that gives 529 rows and
# a start utilization of 60.2%, the plan's outline; at 60% it would round up to 530 rows and 59.97%, under this
# level's target of at least 60%. At the level's RTL freeze, make freeze-outline writes what the script gave into
# the settings included here. FREEZE_OUTLINE=1 leaves them out.
export START_UTILIZATION = 60.2
COMPACT_OUTLINE := $(dir $(lastword $(MAKEFILE_LIST)))vtu_1125_compact_outline.mk
ifeq ($(FREEZE_OUTLINE)$(wildcard $(COMPACT_OUTLINE)),$(COMPACT_OUTLINE))
include $(COMPACT_OUTLINE)
else
undefine DIE_AREA
undefine CORE_AREA
unexport DIE_AREA CORE_AREA
endif

# Miss table region
# The design review asked for a region that keeps the 16-entry miss table at the east end, under its pins and
# down the east strip. The trial (run c1) tried it in several shapes and densities: it pulled the table away from
# the lookup crossbar and pushed the park logic away from its register files, and every placement with it was
# worse than the placer's own arrangement (the record of run c1). The level is therefore placed without it.
# MISS_REGION = south or west builds the region again, down the strip or west along the band, for a trial.
MISS_REGION ?= off
ifneq ($(MISS_REGION),off)
export POST_MACRO_PLACE_TCL = $(VTU_ROOT)/flow/miss_region.tcl
export MISS_REGION_EXTEND = $(MISS_REGION)
export MISS_REGION_DENSITY = 0.70
export MISS_REGION_GROWTH = 1.04
export MISS_REGION_AREA = 0
export MISS_REGION_CELLS = cone
endif

# Kit update
# The level is built on the updated kit, as the grade is: banned cells join the barred ones, and the flow runs on
# a copy of the platform whose layer RC and extraction rules are the derived ones.
KIT_DIR = $(VTU_ROOT)/build/eco/kit
export PLATFORM_DIR = $(VTU_ROOT)/build/vtu_1125_compact/platform
override DONT_USE_CELLS += $(shell cat $(KIT_DIR)/banned_cells.txt)
