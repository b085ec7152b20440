# vtu on ASAP7

VTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VTU_BUILD ?= $(VTU_ROOT)/build/flow

export DESIGN_NAME = vtu
export DESIGN_NICKNAME = vtu
export PLATFORM = asap7
export WORK_HOME = $(VTU_BUILD)/orfs

# Synthesis
# The netlist comes from the synthesis script; the flow only reads it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SYNTH_NETLIST_FILES = $(VTU_BUILD)/synth/vtu.v
export SDC_FILE = $(VTU_ROOT)/constraints/vtu_func.sdc

# Cells
# As the platform, but the HB delay cells stay free for hold repair. Flops and clock gates keep to LVT, on the
# rising edge and with a scan twin of the same polarity (DFFHQx4 has none). The list is an override because the
# platform sets it after this file.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp25_ASAP7* *xp2_ASAP7* *xp75_ASAP7* \
  INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* \
  DFFHQx4_ASAP7* DFFL* SDFL* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

# Macros
MACROS = fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# The register files have no GDS view either.
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The floorplan script works an outline out from the start utilization and the aspect ratio. The outline was
# frozen with the RTL: a 2:1 die that 52% start utilization gave (die 307.908 x 154.170 um), so it is pinned
# here and no rebuild drifts from it.
export DIE_AREA = 0 0 307.908 154.170
export CORE_AREA = 2.052 2.160 305.856 152.010
export START_UTILIZATION = 52
export DIE_ASPECT_RATIO = 0.5
export NORTH_BAND = 44
export PRE_FLOORPLAN_TCL = $(VTU_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(VTU_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(VTU_ROOT)/flow/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# Macro placement
export MACRO_PLACEMENT_TCL = $(VTU_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export BANK_CHANNEL = 16
export MACRO_STACK_GAP = 0.96

# Power grid
export PDN_TCL = $(VTU_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(VTU_ROOT)/flow/check_grid.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(VTU_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export POST_DETAIL_PLACE_TCL = $(VTU_ROOT)/tools/report_place.tcl

# Timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Clock tree
# The tree is built without timing repair. The finish hook hangs the SRAMs on it, reads the SDC again against
# the built tree and repairs both corners. The tree's own options, a skew bound among them, are the layout
# tool's and stand in tools/tools.mk.
export PRE_CTS_TCL = $(VTU_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(VTU_ROOT)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export SRAM_CLOCK_LEAD = 60
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export PORT_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_REPORT_CORNER = slow
export CLOCK_REPORT_CORNERS = slow fast

# Repair after routing
# Sign-off read hold 3 ps worse than the flow's own extraction in r14, so the repair keeps 5 ps.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 5

# Final report
# The platform gives M8 and M9 no resistance, which stops the grid analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(VTU_ROOT)/flow/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(VTU_ROOT)/flow/final_summary.tcl
