TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM    = asap7
export DESIGN_NAME = flat_top

# BLOCK VIEWS
# BLOCK_VIEWS, given on the command line, is the hardened flat_block's results folder
export ADDITIONAL_LEFS = $(BLOCK_VIEWS)/flat_block.lef
export ADDITIONAL_LIBS = $(BLOCK_VIEWS)/flat_block_slow.lib

# SYNTHESIS
export VERILOG_FILES = $(TOP_DIR)/flat_top.v
export SDC_FILE = $(TOP_DIR)/flat_top.func.sdc
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BLOCK_VIEWS)/flat_block_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BLOCK_VIEWS)/flat_block_fast.lib

# FLOORPLAN
export DIE_AREA = 0 0 48 28
export CORE_AREA = 2.16 2.16 45.84 25.92
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PLATFORM_DIR)/openRoad/pdn/BLOCKS_grid_strategy.tcl

# PLACEMENT AND REPAIR
export PLACE_DENSITY = 0.4
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1
