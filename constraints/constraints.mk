# Constraints of each level

CONSTRAINTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Source level
# A level may be another level on a new outline, with that level's RTL, constraints and netlist and nothing of
# its own in them: the grade's compact outline is the grade. SOURCE_LEVEL names the level whose RTL, constraints
# and netlist a level takes, and is the level itself otherwise.
SOURCE_LEVEL_vtu_1125_compact := vtu_1125
SOURCE_LEVEL = $(or $(SOURCE_LEVEL_$(or $(LEVEL),vtu)),$(or $(LEVEL),vtu))

# Functional mode
# A speed grade has a functional file of its own, which sets the core period and then reads the shared file.
# LEVEL_FUNC_SDC is the file that tools read, and LEVEL_FUNC_SDC_FILES every file that it takes, in order.
LEVEL_FUNC_SDC = $(firstword $(wildcard $(CONSTRAINTS_DIR)/$(SOURCE_LEVEL)_func.sdc) $(CONSTRAINTS_DIR)/vtu_func.sdc)
LEVEL_FUNC_SDC_FILES = $(LEVEL_FUNC_SDC) $(filter-out $(LEVEL_FUNC_SDC),$(CONSTRAINTS_DIR)/vtu_func.sdc)

# Scan shift
# Every level shifts at 100 MHz.
LEVEL_SHIFT_SDC := $(CONSTRAINTS_DIR)/vtu_shift.sdc

# Start utilization
# Every level starts at 52%, but the compact outline, whose floor is 60%. The own start-utilization and floorplan
# checks take these arguments.
START_UTILIZATION_CHECK_vtu_1125_compact := 60 --at-least
START_UTILIZATION_CHECK = $(or $(START_UTILIZATION_CHECK_$(or $(LEVEL),vtu)),52)
