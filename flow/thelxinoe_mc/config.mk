TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM    = asap7
export DESIGN_NAME = thelxinoe_mc
export FLOW_VARIANT ?= base

# VIEWS
# The partition enters as its abstract and one Liberty view a corner. The
# SRAMs have a typical view only, read at both corners.
export TOP_VIEWS ?= $(TOP_ROOT)/build/flow_top/views
RAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(RAM_LEFS) $(TOP_VIEWS)/mc_channel.lef
export ADDITIONAL_LIBS = $(RAM_LIBS) $(TOP_VIEWS)/mc_channel_slow.lib

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv) $(wildcard $(TOP_ROOT)/rtl/common/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TOP_ROOT)/flow/common/synth.tcl
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE ?= 0
# As the partition: LVT, named first, gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG) ENA:CLK:GCLK
export CLOCK_GATE_MIN_WIDTH = 32

# CONSTRAINTS
# SDC_FILE is gone after the tree, so hooks read the functional SDC by this name.
export TOP_FUNC_SDC = $(TOP_ROOT)/constraints/thelxinoe_mc.func.sdc
export SDC_FILE = $(TOP_FUNC_SDC)
# Leaves scan_en free in the functional SDC, so that shift paths get hold repair
export SCAN_EN_FREE = 1
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/common/set_rc.tcl
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(TOP_VIEWS)/mc_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(TOP_VIEWS)/mc_channel_fast.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/die.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/floorplan.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
# place_macro rounds each partition to a routing track, which moved one by
# 0.02 um, so the nominal channel stays a little under the 12 um limit
export CHANNEL_WIDTH = 11.9
export KEEPOUT_SIZE = 60 40
export SRAM_HALO = 1.08
# Read by scripts/check_floorplan.py
PARTITION_MASTER = mc_channel
TOP_CHANNEL_MAX = 12
MACRO_ORIENTATIONS = u_ch0 R0 u_ch1 MY u_ch2 R0 u_ch3 MY
export PORT_STRIP = 8.64
# Sets the depth of the DFI buffer band below the partitions
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_$(PRIMARY_VT_TAG)

# SCAN
export SCAN_CHAINS = mc_clk 3 hclk 1
export SCAN_FIRST_CHAIN = 16
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_ENABLE_PORT = scan_en
export SCAN_PORT_EDGE = west
export SCAN_BAND_HEIGHT = 2.16
export SCAN_FLOP_MAP = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
# The reset synchronizers stay off the chains
export SCAN_KEEP_MASTERS = DFFASRHQN*

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/report_place.tcl
export PRE_RESIZE_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/dfi_buffers.tcl
# Every port gets the port buffer that the DFI stub is budgeted for
export BUFFER_PORTS_ARGS = -buffer_cell $(PORT_BUFFER_CELL)
export GPL_TIMING_DRIVEN = 1
# Routability mode reverted 19 times (17 min) chasing its own estimate, and the
# global route had the same two congested cells with and without it
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY ?= 0.60
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Our own trunk from the root mux to the regional gates and the four taps of
# the top registers. The tree builder works only below the taps.
export PRE_CTS_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/clock_trunk.tcl
export TOP_SRAM_CLOCK_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/sram_clock.tcl
export TOP_ARRIVALS_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/arrivals.tcl
export TRUNK_MUX_CELL = AO21x2_ASAP7_75t_SL
export TRUNK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export TRUNK_CELL = BUFx16f_ASAP7_75t_SL
# ICGx1 took about 200 ps into the partition pin at SS
export TRUNK_GATE_CELL = ICGx4_ASAP7_75t_SL
export TRUNK_GATE_MAX_PS = 150
# hclk's port buffer, beside its root mux at the port
export HCLK_PORT_CELL = BUFx4f_ASAP7_75t_SL
# Delay buffers on the early root's scan leg, at most, which bring the two
# trees' registers together in shift mode once both roots share scan_clk's
# repeaters. On trial 5's tree they needed 6.
export SHIFT_DELAY_MAX = 20
# As the partition's tree, so that both levels track across corners
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
# Port budgets count from the built tree, so timing repair waits for the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/cts.tcl
# The scan chains are stitched again in the order of the tree, by the leaves'
# arrival at this corner, as in the partition. On flow_top10's tree database
# with its 21,378 hold cells taken out, that left 28 SI endpoints short of hold
# at FF, from 11,735.
export TOP_SCAN_RESTITCH = $(TOP_ROOT)/flow/scripts/scan_restitch.tcl
export TREE_HOLD_CORNER = fast
export TOP_CHECK_CHAINS = $(TOP_ROOT)/flow/common/check_chains.tcl
export TOP_HOLD_CLASSES = $(TOP_ROOT)/flow/common/hold_classes.tcl
# Delay cells further than this from their loads' centroid are moved there
export TOP_HOLD_CELLS_AT_LOADS = $(TOP_ROOT)/flow/common/hold_cells_at_loads.tcl
export HOLD_CELL_REACH_UM = 20
export TOP_REPORT_CORNERS = $(TOP_ROOT)/flow/common/report_corners.tcl
# Mean register arrival of the partition's own tree at SS, midway between
# early and late (271 to 328 ps late in its CTS database), which the top
# registers are balanced to
export TOP_PARTITION_TREE_PS = 290
export TAP_DELAY_CELL = BUFx4f_ASAP7_75t_L
export TAP_DELAY_STEP_PS = 15
# Corner at which the taps are balanced and the SRAMs' lead is measured
export TREE_BALANCE_CORNER = slow
export SRAM_CLOCK_EARLY_MIN = 40
export SRAM_CLOCK_EARLY_MAX = 60
export SRAM_CLOCK_EARLY_PS = 70
export SRAM_CLOCK_TRIM_PS = 50
# Lead that routing and extraction add over the tree stage's estimate, by
# half of the die. Route run 2 gained about 60 ps each (83.3 to 130.8 ps in
# the clock report against 25.5 to 59.7 ps in the tree stage). In route run 3,
# aimed with 60 ps, the tree stage read 47.4 to 58.9 ps and the clock report
# at SS 26.0 to 34 ps for the six SRAMs of channels 0 and 1 in the west half
# (21 ps less than predicted on average) and 41.7 to 55.3 ps for the east
# half's six (0.1 ps more on average).
export SRAM_CLOCK_ROUTED_WEST_PS = 39
export SRAM_CLOCK_ROUTED_EAST_PS = 60
export SRAM_CLOCK_DRIVER_CELL = BUFx8_ASAP7_75t_L
# A partition's hold reads 4 to 6 ps worse in flat timing
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100

# GLOBAL ROUTE
# Clock nets without register pins, which are the trunk and the upper levels
# of the trees, route on M6 and M7. The floorplan stores this; the global
# route hook widens it.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/grt_repair.tcl

# DETAILED ROUTE
# The router runs to its own iteration limit, and the hook has it write its
# database after each pass. Stopped after its third pass, route run 4 left
# 2,282 violations.
export PRE_DETAIL_ROUTE_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/route_start.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/thelxinoe_mc/final.tcl
export UNIQUE_NAMES_TCL = $(TOP_ROOT)/flow/common/unique_names.tcl

# GDS
# The partition's layout is merged into the top's. The SRAMs stay abstracts
# (GDS_ALLOW_EMPTY = fakeram.* in the platform).
# The flow's make passes TOP_CH_GDS: the ECO variant's layout once it exists.
TOP_CH_GDS ?= $(TOP_ROOT)/build/flow_ch/results/asap7/mc_channel/base/6_final.gds
export ADDITIONAL_GDS = $(TOP_CH_GDS)

# ECO
export HOLD_DELAY_CELL = HB1xp67_ASAP7_75t_L
# Stepped route after the ECO's edits, at most this many steps after the
# incremental one. Empty runs the router's own schedule.
export ROUTE_STEPS_TCL = $(TOP_ROOT)/flow/common/route_steps.tcl
export ROUTE_STEPS ?= 24
# Scan-enable nets of registers within this many um of a cell that the ECO
# placed or resized are routed again (eco_near_pins.tcl)
export ECO_NEAR_PINS_TCL = $(TOP_ROOT)/flow/common/eco_near_pins.tcl
export ECO_NEAR_DISTANCE = 1.0
# Shift hold was -176 ps at SS in route run 4's sign-off, so shift endpoints
# take the longest of the hold cells, at most six a pin
export SHIFT_HOLD_CELL = HB4xp67_ASAP7_75t_R
export SHIFT_HOLD_CELLS_MAX = 6
# The timing sessions of each mode also read the typical corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAM_LIBS) $(TOP_VIEWS)/mc_channel_typical.lib
