# Constraints of each level

CONSTRAINTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Functional mode
# A speed grade has a functional file of its own, which sets the core period and then reads the shared file.
# LEVEL_FUNC_SDC is the file that tools read, and LEVEL_FUNC_SDC_FILES every file that it takes, in order.
LEVEL_FUNC_SDC = $(firstword $(wildcard $(CONSTRAINTS_DIR)/$(or $(LEVEL),vtu)_func.sdc) $(CONSTRAINTS_DIR)/vtu_func.sdc)
LEVEL_FUNC_SDC_FILES = $(LEVEL_FUNC_SDC) $(filter-out $(LEVEL_FUNC_SDC),$(CONSTRAINTS_DIR)/vtu_func.sdc)

# Scan shift
# Every level shifts at 100 MHz.
LEVEL_SHIFT_SDC := $(CONSTRAINTS_DIR)/vtu_shift.sdc
