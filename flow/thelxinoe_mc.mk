# THELXINOE_MC FLOW
FLOW_HOME ?= /opt/orfs/flow
TOP_HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK ?= $(TOP_HERE)/build/flow_top
TOP_VIEWS ?= $(TOP_WORK)/views
TOP_RESULTS = $(TOP_WORK)/results/asap7/thelxinoe_mc/base
TOP_VERILOG_FILES ?= $(sort $(wildcard $(TOP_HERE)/rtl/top/*.sv) $(wildcard $(TOP_HERE)/rtl/common/*.sv))
TOP_CORES ?= 6

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow runs its stages one at a time, also under make -j
TOP_MAKE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_HERE)/flow/thelxinoe_mc/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  TOP_VIEWS=$(TOP_VIEWS) \
  VERILOG_FILES="$(TOP_VERILOG_FILES)" \
  DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_CH_GDS=$(TOP_CH_GDS)

# PARTITION VIEWS
# From the partition's most advanced database with placed pins, in one session
# a corner. Its final database is the ECO variant's (make ch-eco), and before
# the ECO has run, the base variant's newest. The partition's clock pin takes
# its routable length in the global-route stage, so views from its tree
# database stop the top's global routing with DRT-0073 on ch_clk.
TOP_CH_RESULTS ?= $(TOP_HERE)/build/flow_ch/results/asap7/mc_channel/base
TOP_CH_ECO_RESULTS ?= $(TOP_HERE)/build/flow_ch/results/asap7/mc_channel/eco
TOP_CH_ODB ?= $(firstword $(wildcard $(TOP_CH_ECO_RESULTS)/6_final.odb $(addprefix $(TOP_CH_RESULTS)/, \
  6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb 3_2_place_iop.odb)))
# The partition's layout merged into the top's GDS, from the same variant
TOP_CH_FINAL = $(firstword $(wildcard $(TOP_CH_ECO_RESULTS)/6_final.odb) $(TOP_CH_RESULTS)/6_final.odb)
TOP_CH_GDS = $(dir $(TOP_CH_FINAL))6_final.gds
TOP_CH_PRINT = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_HERE)/flow/mc_channel/config.mk
TOP_VIEW_INPUTS = $(TOP_CH_ODB) $(TOP_HERE)/flow/thelxinoe_mc/partition_views.tcl \
  $(TOP_HERE)/flow/thelxinoe_mc/mc_channel_views.sdc

define top_view
{ VIEW_CORNER=$(1) PARTITION_ODB=$(TOP_CH_ODB) TOP_VIEWS=$(TOP_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	PARTITION_VIEW_SDC=$(TOP_HERE)/flow/thelxinoe_mc/mc_channel_views.sdc \
	VIEW_LIBS="$$($(TOP_CH_PRINT) print-$(2) | sed -n 's/^$(2): //p')" \
	openroad -no_init -no_splash -exit -threads $(TOP_CORES) \
	  $(TOP_HERE)/flow/thelxinoe_mc/partition_views.tcl > $(TOP_VIEWS)/mc_channel_$(1).log 2>&1 \
	  || { echo "thelxinoe_mc: $(1) view failed, see $(TOP_VIEWS)/mc_channel_$(1).log"; exit 1; }; }
endef

# The views are written again when the content of their inputs changes, and
# are then dated to a fixed day: ORFS judges its stages by file dates and would
# otherwise restart the top at synthesis, although synthesis reads only the
# partition's interface. The content stamps below decide which stages restart
# (the LEF from the floorplan on, the timing views from the clock tree on).
# TOP_CH_ODB= (empty) keeps the views that exist.
TOP_VIEW_DATE = 2000-01-01 00:00:00
TOP_VIEW_STAMP = $(TOP_WORK)/stamps/views
.PHONY: top-views-write
top-views-write:
	@mkdir -p $(TOP_VIEWS) $(TOP_WORK)/stamps
	@if [ -z "$(TOP_CH_ODB)" ]; then \
	  for f in $(TOP_VIEW_FILES); do test -s $$f || { echo "thelxinoe_mc: no partition database and no view $$f"; exit 1; }; done; \
	  echo "thelxinoe_mc: keeping the partition views in $(TOP_VIEWS)"; \
	else \
	  hash=$$(cat $(TOP_VIEW_INPUTS) $(wildcard $(basename $(TOP_CH_ODB)).spef) | sha256sum | cut -d' ' -f1); \
	  missing=0; for f in $(TOP_VIEW_FILES); do test -s $$f || missing=1; done; \
	  if [ $$missing = 0 ] && [ "$$hash" = "$$(cat $(TOP_VIEW_STAMP) 2>/dev/null)" ]; then \
	    echo "thelxinoe_mc: partition views up to date"; \
	  else \
	    rm -f $(TOP_VIEW_STAMP); \
	    $(call top_view,slow,WC_NLDM_LIB_FILES) && \
	    $(call top_view,fast,BC_NLDM_LIB_FILES) && \
	    $(call top_view,typical,TC_NLDM_LIB_FILES) && \
	    touch -d "$(TOP_VIEW_DATE)" $(TOP_VIEW_FILES) && \
	    echo $$hash > $(TOP_VIEW_STAMP) && \
	    echo "thelxinoe_mc: partition views written from $(TOP_CH_ODB)"; \
	  fi; \
	fi

TOP_VIEW_FILES = $(TOP_VIEWS)/mc_channel.lef \
  $(addprefix $(TOP_VIEWS)/mc_channel_,slow.lib fast.lib typical.lib)

# Stage inputs, each stage counting those before it
# The partition's abstract enters the database at synthesis (1_synth.odb), and
# the floorplan keeps that master: route run 3 restarted at the floorplan on a
# new abstract and was routed with the old one. Its timing views enter from
# the clock tree on, so that new views alone restart the top at its tree.
TOP_SYNTH_INPUTS = $(TOP_VERILOG_FILES) \
  $(TOP_HERE)/flow/common/synth.tcl \
  $(TOP_HERE)/constraints/thelxinoe_mc.func.sdc $(TOP_VIEWS)/mc_channel.lef
TOP_FLOORPLAN_INPUTS = $(TOP_SYNTH_INPUTS) \
  $(TOP_HERE)/flow/thelxinoe_mc/die.tcl $(TOP_HERE)/flow/thelxinoe_mc/floorplan.tcl \
  $(TOP_HERE)/flow/thelxinoe_mc/scan_swap.tcl $(TOP_HERE)/flow/scripts/scan_swap.tcl \
  $(TOP_HERE)/flow/thelxinoe_mc/pdn.tcl
TOP_PLACE_INPUTS = $(TOP_FLOORPLAN_INPUTS) \
  $(TOP_HERE)/flow/thelxinoe_mc/pins.tcl $(TOP_HERE)/flow/thelxinoe_mc/scan_stitch.tcl \
  $(TOP_HERE)/flow/scripts/scan_stitch.tcl $(TOP_HERE)/flow/thelxinoe_mc/report_place.tcl \
  $(TOP_HERE)/flow/thelxinoe_mc/dfi_buffers.tcl $(TOP_HERE)/flow/thelxinoe_mc/reset_sync.tcl
TOP_CTS_INPUTS = $(TOP_PLACE_INPUTS) $(TOP_VIEW_FILES) \
  $(TOP_HERE)/flow/common/set_rc.tcl $(TOP_HERE)/flow/thelxinoe_mc/clock_trunk.tcl \
  $(TOP_HERE)/flow/thelxinoe_mc/cts.tcl $(TOP_HERE)/flow/thelxinoe_mc/sram_clock.tcl \
  $(TOP_HERE)/flow/thelxinoe_mc/arrivals.tcl $(TOP_HERE)/flow/scripts/scan_restitch.tcl \
  $(TOP_HERE)/flow/common/check_chains.tcl $(TOP_HERE)/flow/common/hold_classes.tcl \
  $(TOP_HERE)/flow/common/report_corners.tcl $(TOP_HERE)/flow/common/hold_cells_at_loads.tcl
TOP_GRT_INPUTS = $(TOP_CTS_INPUTS) $(TOP_HERE)/flow/thelxinoe_mc/grt.tcl \
  $(TOP_HERE)/flow/thelxinoe_mc/grt_repair.tcl
TOP_ROUTE_INPUTS = $(TOP_GRT_INPUTS) $(TOP_HERE)/flow/thelxinoe_mc/route_start.tcl \
  $(ROUTE_RESUME_TCL)
TOP_FINAL_INPUTS = $(TOP_ROUTE_INPUTS) $(TOP_HERE)/flow/thelxinoe_mc/final.tcl \
  $(TOP_HERE)/flow/common/unique_names.tcl \
  $(TOP_CH_GDS)
TOP_LOGS = $(TOP_WORK)/logs/asap7/thelxinoe_mc/base

# Content stamps
# ORFS redoes a stage by file dates and doesn't see the hook scripts. A stage
# whose inputs' content hash changed is cleaned, with all after it, first.
# Each stage hashes config.mk only up to the section of the stage after it, so
# that settings of later stages don't restart synthesis.
define top_stamp
	@mkdir -p $(TOP_WORK)/stamps
	@hash=$$( { sed '/^# $(4)$$/,$$d' $(TOP_HERE)/flow/thelxinoe_mc/config.mk; cat $(2); } \
	  | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" != "$$(cat $(TOP_WORK)/stamps/$(1) 2>/dev/null)" ]; then \
	  echo "thelxinoe_mc: $(1) inputs changed, cleaning $(3)"; \
	  for stage in $(3); do \
	    if [ $$stage = eco ]; then rm -rf $(TOP_ECO_RESULTS); \
	    elif [ $$stage = droute ]; then \
	      rm -rf $(TOP_RESULTS)/drt_snapshots $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb \
	        $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc; \
	    elif [ $$stage = route ]; then rm -rf $(TOP_RESULTS)/drt_snapshots; $(TOP_MAKE) clean_route >/dev/null; \
	    else $(TOP_MAKE) clean_$$stage >/dev/null; fi; \
	  done; \
	  echo $$hash > $(TOP_WORK)/stamps/$(1); \
	fi
endef

.PHONY: top-views top-synth top-floorplan top-pins top-place top-cts top-grt top-route top-final top-eco top-clock top-bumps top-clean
top-views: top-views-write

top-synth: top-views
	$(call top_stamp,synth,$(TOP_SYNTH_INPUTS),synth floorplan place cts route finish,FLOORPLAN)
	$(TOP_MAKE) synth

top-floorplan: top-synth
	$(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS),floorplan place cts route finish,PLACEMENT)
	$(TOP_MAKE) floorplan

# Through pin placement, which follows the placer's first pass without pins
top-pins: top-floorplan
	$(call top_stamp,place,$(TOP_PLACE_INPUTS),place cts route finish,CLOCK TREE)
	$(TOP_MAKE) $(TOP_RESULTS)/3_2_place_iop.odb

top-place: top-floorplan
	$(call top_stamp,place,$(TOP_PLACE_INPUTS),place cts route finish,CLOCK TREE)
	$(TOP_MAKE) $(TOP_RESULTS)/3_3_place_gp.odb
	@grep -h "Elapsed time" $(TOP_WORK)/logs/asap7/thelxinoe_mc/base/*.log

top-cts: top-place
	$(call top_stamp,cts,$(TOP_CTS_INPUTS),cts route finish,GLOBAL ROUTE)
	$(TOP_MAKE) cts
	@grep -h "FLW-10[0-3][0-9]" $(TOP_LOGS)/4_1_cts.log

# Global routing alone, to judge a change before detailed routing
top-grt: top-cts
	$(call top_stamp,grt,$(TOP_GRT_INPUTS),route finish,DETAILED ROUTE)
	$(TOP_MAKE) grt

# Resumable (flow/route.mk)
top-route: top-grt
	$(call top_stamp,route,$(TOP_ROUTE_INPUTS),droute finish,FINAL REPORT)
	$(call resumable_route,$(TOP_RESULTS),$(TOP_MAKE))
	$(TOP_MAKE) route

top-final: top-route
	@test -s $(TOP_CH_GDS) || { echo "thelxinoe_mc: no partition GDS $(TOP_CH_GDS)"; exit 1; }
	$(call top_stamp,final,$(TOP_FINAL_INPUTS),finish,ECO)
	$(TOP_MAKE) finish

# ECO
# The final database, repaired on its own extraction, becomes the fill
# database of the variant TOP_ECO_VARIANT, from which ORFS's final report and
# GDS steps write that variant's 6_final files, as for the partition. The
# repair runs in the functional mode; each mode is timed in sessions of its
# own, before the repair (the shift session lists its hold endpoints for it),
# on the checkpoint before detailed routing, and on the final database.
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/thelxinoe_mc/$(TOP_ECO_VARIANT)
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/thelxinoe_mc/$(TOP_ECO_VARIANT)
TOP_ECO_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_ECO_SHIFT_HOLD = $(TOP_ECO_RESULTS)/shift_hold.txt
TOP_ECO_INPUTS = $(TOP_FINAL_INPUTS) $(TOP_HERE)/flow/thelxinoe_mc/eco.tcl $(TOP_HERE)/flow/common/route_steps.tcl \
  $(TOP_HERE)/flow/common/eco_near_pins.tcl \
  $(TOP_HERE)/flow/thelxinoe_mc/mode_timing.tcl $(TOP_HERE)/constraints/thelxinoe_mc.shift.sdc
TOP_ECO_MAKE = $(TOP_MAKE) FLOW_VARIANT=$(TOP_ECO_VARIANT)

# $(1): mode, $(2): database, $(3): log name, $(4): file for the hold endpoints
# Shift is timed with the clock gates open, so that the gated registers, which
# sign-off times in shift, are among the hold endpoints that the ECO mends.
define top_timing
$(TOP_ECO_MAKE) RUN_SCRIPT=$(TOP_HERE)/flow/thelxinoe_mc/mode_timing.tcl RUN_LOG_NAME_STEM=$(3) \
  TOP_TIMING_MODE=$(1) TOP_TIMING_SDC=$(TOP_HERE)/constraints/thelxinoe_mc.$(1).sdc \
  TOP_TIMING_OPEN_GATES=$(if $(filter shift,$(1)),1,0) \
  TOP_TIMING_ODB=$(2) TOP_TIMING_HOLD_FILE=$(4) CORNERS="slow typical fast" run
endef

top-eco: top-final
	$(call top_stamp,eco,$(TOP_ECO_INPUTS),eco,END)
	@if [ ! -f $(TOP_ECO_RESULTS)/6_1_fill.odb ] || \
	    [ $(TOP_ECO_ODB) -nt $(TOP_ECO_RESULTS)/6_1_fill.odb ]; then \
	  $(call top_timing,shift,$(TOP_ECO_ODB),6_0_shift_before,$(TOP_ECO_SHIFT_HOLD)) && \
	  $(call top_timing,func,$(TOP_ECO_ODB),6_0_func_before) && \
	  rm -f $(TOP_ECO_RESULTS)/6_0_eco_access.txt && \
	  for attempt in 1 2 3 4; do \
	    $(TOP_ECO_MAKE) RUN_SCRIPT=$(TOP_HERE)/flow/thelxinoe_mc/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	      TOP_ECO_ODB=$(TOP_ECO_ODB) TOP_ECO_SHIFT_HOLD=$(TOP_ECO_SHIFT_HOLD) run && break; \
	    grep -q "FLW-1185" $(TOP_ECO_LOGS)/6_0_eco.log && [ $$attempt -lt 4 ] || exit 1; \
	    cp $(TOP_ECO_LOGS)/6_0_eco.log $(TOP_ECO_LOGS)/6_0_eco_try$$attempt.log; \
	  done && \
	  $(call top_timing,shift,$(TOP_ECO_RESULTS)/6_0_eco_grt.odb,6_0_shift_grt) && \
	  $(call top_timing,func,$(TOP_ECO_RESULTS)/6_0_eco_grt.odb,6_0_func_grt); \
	fi
	@grep -h "FLW-10[78]" $(addprefix $(TOP_ECO_LOGS)/, \
	  6_0_shift_before.log 6_0_func_before.log 6_0_eco.log 6_0_shift_grt.log 6_0_func_grt.log)
	@test -f $(TOP_ECO_RESULTS)/6_1_fill.odb || { echo "thelxinoe_mc: the ECO wrote no fill database"; exit 1; }
	@if [ ! -f $(TOP_ECO_RESULTS)/6_final.gds ] || \
	    [ $(TOP_ECO_RESULTS)/6_1_fill.odb -nt $(TOP_ECO_RESULTS)/6_final.gds ]; then \
	  $(TOP_ECO_MAKE) do-6_report do-gds && \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc && \
	  $(call top_timing,shift,$(TOP_ECO_RESULTS)/6_final.odb,6_3_shift) && \
	  $(call top_timing,func,$(TOP_ECO_RESULTS)/6_final.odb,6_3_func); \
	fi
	@grep -h "FLW-108" $(TOP_ECO_LOGS)/6_3_shift.log $(TOP_ECO_LOGS)/6_3_func.log

# Clock report of the most advanced databases with a tree, the top's and the
# partition's, whose registers the top is balanced to. The final database is
# the ECO variant's, once it exists.
TOP_CLOCK_ODB ?= $(firstword $(wildcard $(TOP_ECO_RESULTS)/6_final.odb \
  $(addprefix $(TOP_RESULTS)/, 6_final.odb 5_route.odb 4_cts.odb)))
TOP_CLOCK_SPEF ?= $(wildcard $(basename $(TOP_CLOCK_ODB)).spef)
TOP_CLOCK_CH_ODB ?= $(firstword $(wildcard $(TOP_CH_ECO_RESULTS)/6_final.odb \
  $(addprefix $(TOP_CH_RESULTS)/, 6_final.odb 5_route.odb 4_cts.odb)))
TOP_CLOCK_CH_SPEF ?= $(wildcard $(basename $(TOP_CLOCK_CH_ODB)).spef)
# The tables go into the documents, as a generated file
TOP_CLOCK_RST ?= $(TOP_HERE)/doc/clock_report.rst
top-clock:
	@test -n "$(TOP_CLOCK_ODB)" || { echo "thelxinoe_mc: no database with a clock tree in $(TOP_RESULTS)"; exit 1; }
	@test -n "$(TOP_CLOCK_CH_ODB)" || { echo "thelxinoe_mc: no partition database with a clock tree in $(TOP_CH_RESULTS)"; exit 1; }
	python3 $(TOP_HERE)/scripts/clock_report.py --odb $(TOP_CLOCK_ODB) $(if $(TOP_CLOCK_SPEF),--spef $(TOP_CLOCK_SPEF)) \
	  --partition-odb $(TOP_CLOCK_CH_ODB) $(if $(TOP_CLOCK_CH_SPEF),--partition-spef $(TOP_CLOCK_CH_SPEF)) \
	  --threads $(TOP_CORES) --platform-dir $(FLOW_HOME)/platforms/asap7 \
	  --out-dir $(TOP_WORK)/reports/asap7/thelxinoe_mc/base $(TOP_CLOCK_ARGS) \
	  --rst $(TOP_CLOCK_RST) --source "$(notdir $(TOP_CLOCK_ODB)) of commit $$(git -C $(TOP_HERE) rev-parse --short HEAD)" \
	  --slow-libs "$$($(TOP_MAKE) -s print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  --fast-libs "$$($(TOP_MAKE) -s print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')"

# Bump feed points for sign-off, from the floorplan's M9 straps
top-bumps: top-floorplan
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=$(TOP_HERE)/signoff/thelxinoe_mc.bumps.toml \
	openroad -no_init -no_splash -exit $(TOP_HERE)/scripts/bump_sources.tcl

# FLOORPLAN CHECK
# The first database with the top's pins. Keep-out, macros and pins stay as
# they are there through the later stages.
TOP_CHECK_FLOORPLAN = openroad -python $(TOP_HERE)/scripts/check_floorplan.py --level top
TOP_FLOORPLAN_ODB ?= $(TOP_RESULTS)/3_2_place_iop.odb
TOP_CASES = $(TOP_HERE)/tests/cases
TOP_CASE_ARGS = $(TOP_CASES)/check_floorplan_top_settings.mk --rtl $(TOP_CASES)/check_floorplan_top.sv \
  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(TOP_CASES)/check_floorplan_partition.lef

.PHONY: top-check-floorplan top-check-floorplan-selftest
top-check-floorplan:
	$(TOP_CHECK_FLOORPLAN) $(TOP_FLOORPLAN_ODB) $(TOP_HERE)/flow/thelxinoe_mc/config.mk \
	  --rtl $(TOP_HERE)/rtl/top/thelxinoe_mc.sv

# Each bad case must fail, on its own item
define top_expect_fail
	@mkdir -p $(TOP_WORK)
	@if $(TOP_CHECK_FLOORPLAN) $(TOP_CASES)/$(1) $(TOP_CASE_ARGS) >$(TOP_WORK)/selftest.log 2>&1; then \
	  cat $(TOP_WORK)/selftest.log; echo "check_floorplan passed $(1)"; exit 1; fi
	@grep "^FAIL  $(2)" $(TOP_WORK)/selftest.log || { cat $(TOP_WORK)/selftest.log; echo "no '$(2)' failure"; exit 1; }
endef

# A partition stand-in and a cut-down port list of the top
top-check-floorplan-selftest:
	$(TOP_CHECK_FLOORPLAN) $(TOP_CASES)/check_floorplan_top_good.def $(TOP_CASE_ARGS)
	$(call top_expect_fail,check_floorplan_top_corner_keepout.def,keep-out)
	$(call top_expect_fail,check_floorplan_top_offcentre_keepout.def,keep-out)
	$(call top_expect_fail,check_floorplan_top_west_mesh.def,mesh-stop pins)
	$(call top_expect_fail,check_floorplan_top_east_dfi.def,DFI pins)
	$(call top_expect_fail,check_floorplan_top_wide_sram_channel.def,channel width)
	$(call top_expect_fail,check_floorplan_top_sram_overlap.def,macro overlap)
	$(call top_expect_fail,check_floorplan_top_missing.def,inputs)

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_WORK)/stamps
