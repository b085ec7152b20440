# vtu_token_eco reference synthesis

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Miss table
export MISS_ENTRIES = 8

# Kit update
# The level's layout is vtu_eco's, on the updated kit, so its reference netlist is synthesized on that kit too.
# Only sign-off's equivalence check reads it.
KIT_DIR = $(VTU_ROOT)/build/eco/kit
export PLATFORM_DIR = $(VTU_ROOT)/build/vtu_token_eco/platform
override DONT_USE_CELLS += $(shell cat $(KIT_DIR)/banned_cells.txt)
