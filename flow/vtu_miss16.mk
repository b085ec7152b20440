# vtu_miss16 on ASAP7 after the kit update

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Miss table
export MISS_ENTRIES = 16

# Floorplan
# The outline was frozen with the derivative's RTL: the 2:1 die that 52% start utilization gave on its first
# synthesis (die 316.062 x 158.220 um), so it is pinned here and no rebuild drifts from it.
export DIE_AREA = 0 0 316.062 158.220
export CORE_AREA = 2.052 2.160 314.010 156.060

# Kit update
# The derivative is built on the updated kit from synthesis on. The banned cells join the barred ones. The flow's
# scripts read the layer RC and the extraction rules from the platform folder, so the flow runs on a copy of the
# platform in the build folder whose two files are those derived with 10% more capacitance on M1 to M7.
KIT_DIR = $(VTU_ROOT)/build/eco/kit
export PLATFORM_DIR = $(VTU_BUILD)/../platform
override DONT_USE_CELLS += $(shell cat $(KIT_DIR)/banned_cells.txt)
