BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM    = asap7
export DESIGN_NAME = flat_block

# SYNTHESIS
export VERILOG_FILES = $(BLOCK_DIR)/flat_block.v
export SDC_FILE = $(BLOCK_DIR)/flat_block.sdc
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
export DIE_AREA = 0 0 14 14
export CORE_AREA = 1.08 1.08 12.96 12.96
export PDN_TCL = $(PLATFORM_DIR)/openRoad/pdn/BLOCK_grid_strategy.tcl
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT AND REPAIR
export PLACE_DENSITY = 0.5
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1
