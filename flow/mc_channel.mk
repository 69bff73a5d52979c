# MC_CHANNEL FLOW
FLOW_HOME ?= /opt/orfs/flow
CH_HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CH_WORK ?= $(CH_HERE)/build/flow_ch
CH_VARIANT ?= base
CH_CORES ?= 8
CH_RESULTS = $(CH_WORK)/results/asap7/mc_channel/$(CH_VARIANT)
CH_STAMPS = $(CH_WORK)/stamps/$(CH_VARIANT)
CH_VERILOG_FILES ?= $(sort $(wildcard $(CH_HERE)/rtl/channel/*.sv) $(wildcard $(CH_HERE)/rtl/common/*.sv))

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line.
# DFFHQx4 has no scan twin.
CH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow runs its stages one at a time, also under make -j
CH_MAKE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CH_HERE)/flow/mc_channel/config.mk \
  WORK_HOME=$(CH_WORK) FLOW_VARIANT=$(CH_VARIANT) NUM_CORES=$(CH_CORES) \
  VERILOG_FILES="$(CH_VERILOG_FILES)" \
  DONT_USE_CELLS="$(CH_DONT_USE)" $(CH_FLOW_ARGS)

# Stage inputs, each stage counting those before it
CH_SYNTH_INPUTS = $(CH_VERILOG_FILES) \
  $(CH_HERE)/flow/common/synth.tcl \
  $(CH_HERE)/constraints/mc_channel.func.sdc
CH_FLOORPLAN_INPUTS = $(CH_SYNTH_INPUTS) \
  $(CH_HERE)/flow/common/floorplan_size.tcl $(CH_HERE)/flow/scripts/scan_swap.tcl \
  $(CH_HERE)/flow/common/check_taps.tcl $(CH_HERE)/flow/common/pdn_partition.tcl \
  $(CH_HERE)/flow/common/set_rc.tcl $(CH_HERE)/flow/mc_channel/set_rc.tcl
CH_PLACE_INPUTS = $(CH_FLOORPLAN_INPUTS) \
  $(CH_HERE)/flow/scripts/scan_stitch.tcl $(CH_HERE)/flow/mc_channel/pins.tcl \
  $(CH_HERE)/flow/mc_channel/global_place.tcl $(CH_HERE)/flow/common/report_place.tcl
CH_CTS_INPUTS = $(CH_PLACE_INPUTS) \
  $(CH_HERE)/flow/common/pin_flops.tcl $(CH_HERE)/flow/common/gate_split.tcl \
  $(CH_HERE)/flow/common/gate_balance.tcl \
  $(CH_HERE)/flow/mc_channel/cts.tcl \
  $(CH_HERE)/flow/common/check_chains.tcl $(CH_HERE)/flow/common/report_corners.tcl \
  $(CH_HERE)/flow/scripts/scan_restitch.tcl $(CH_HERE)/flow/common/hold_classes.tcl
CH_GRT_INPUTS = $(CH_CTS_INPUTS) $(CH_HERE)/flow/mc_channel/grt.tcl \
  $(CH_HERE)/flow/mc_channel/grt_repair.tcl
CH_ROUTE_INPUTS = $(CH_GRT_INPUTS) $(CH_HERE)/flow/common/decap.tcl \
  $(CH_HERE)/flow/mc_channel/route_start.tcl $(CH_HERE)/flow/mc_channel/route_resume.tcl \
  $(CH_HERE)/flow/common/route_steps.tcl
CH_FINAL_INPUTS = $(CH_ROUTE_INPUTS) $(CH_HERE)/flow/mc_channel/final.tcl \
  $(CH_HERE)/flow/common/unique_names.tcl

# Content stamps
# ORFS redoes a stage by file dates and doesn't see the hook scripts. A stage
# whose inputs' content hash changed is cleaned, with all after it, first.
# Each stage hashes config.mk only up to the section of the stage after it, so
# that settings of later stages don't restart synthesis.
define ch_stamp
	@mkdir -p $(CH_STAMPS)
	@hash=$$( { echo "$(CH_FLOW_ARGS)"; sed '/^# $(4)$$/,$$d' $(CH_HERE)/flow/mc_channel/config.mk; \
	  cat $(2); } | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" != "$$(cat $(CH_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "mc_channel: $(1) inputs changed, cleaning $(3)"; \
	  for stage in $(3); do \
	    if [ $$stage = resize ]; then \
	      rm -f $(CH_RESULTS)/3_4_place_resized.odb $(CH_RESULTS)/3_5_place_dp.odb \
	        $(CH_RESULTS)/3_place.odb $(CH_RESULTS)/3_place.sdc; \
	    elif [ $$stage = eco ]; then rm -rf $(CH_ECO_FIRST_RESULTS) $(CH_ECO_SECOND_RESULTS) $(CH_ECO_RESULTS); \
	    elif [ $$stage = droute ]; then \
	      rm -rf $(CH_SNAPSHOTS) $(CH_RESULTS)/5_2_route.odb $(CH_RESULTS)/5_3_fillcell.odb \
	        $(CH_RESULTS)/5_route.odb $(CH_RESULTS)/5_route.sdc; \
	    elif [ $$stage = route ]; then rm -rf $(CH_SNAPSHOTS); $(CH_MAKE) clean_route >/dev/null; \
	    else $(CH_MAKE) clean_$$stage >/dev/null; fi; \
	  done; \
	  echo $$hash > $(CH_STAMPS)/$(1); \
	fi
endef

.PHONY: ch-synth ch-floorplan ch-place ch-cts ch-grt ch-route ch-final ch-clean
ch-synth:
	$(call ch_stamp,synth,$(CH_SYNTH_INPUTS),synth floorplan place cts route finish,FLOORPLAN)
	$(CH_MAKE) synth

ch-floorplan: ch-synth
	$(call ch_stamp,floorplan,$(CH_FLOORPLAN_INPUTS),floorplan place cts route finish,PLACEMENT)
	$(CH_MAKE) floorplan

ch-place: ch-floorplan
	$(call ch_stamp,place,$(CH_PLACE_INPUTS),place cts route finish,DETAILED PLACEMENT)
	$(CH_MAKE) $(CH_RESULTS)/3_3_place_gp.odb
	@grep -h "Elapsed time" $(CH_WORK)/logs/asap7/mc_channel/$(CH_VARIANT)/*.log

ch-cts: ch-place
	$(call ch_stamp,cts,$(CH_CTS_INPUTS),resize cts route finish,GLOBAL ROUTE)
	$(CH_MAKE) cts
	@grep -h "^Corner\|^Flavor\|FLW-095" $(CH_WORK)/reports/asap7/mc_channel/$(CH_VARIANT)/4_cts_corners.rpt \
	  $(CH_WORK)/logs/asap7/mc_channel/$(CH_VARIANT)/4_1_cts.log

# Global routing alone, to judge a change before detailed routing
ch-grt: ch-cts
	$(call ch_stamp,grt,$(CH_GRT_INPUTS),route finish,DETAILED ROUTE)
	$(CH_MAKE) grt

# DETAILED ROUTE
# Resumable (flow/route.mk)
CH_SNAPSHOTS = $(CH_RESULTS)/drt_snapshots

ch-route: ch-grt
	$(call ch_stamp,route,$(CH_ROUTE_INPUTS),droute finish,FINAL)
	$(call resumable_route,$(CH_RESULTS),$(CH_MAKE))
	$(CH_MAKE) route

ch-final: ch-route
	$(call ch_stamp,final,$(CH_FINAL_INPUTS),finish,ECO)
	$(CH_MAKE) finish
	@grep -h "^Corner\|^Flavor\|FLW-095" $(CH_WORK)/reports/asap7/mc_channel/$(CH_VARIANT)/6_final_corners.rpt \
	  $(CH_WORK)/logs/asap7/mc_channel/$(CH_VARIANT)/6_report.log

ch-clean:
	$(CH_MAKE) clean_all
	rm -rf $(CH_STAMPS)

# ECO
# The final database, repaired on its own extraction, becomes the fill
# database of an ECO variant, from which ORFS's final report and GDS steps
# write that variant's 6_final files. The stock rules for the fill database
# would rebuild the variant from synthesis, so only the do- steps run, and
# only when the ECO's database is newer than the variant's GDS.
# An ECO whose route stops on a pin without access point lists the pin's net
# and runs again from the start (eco.tcl, DETAILED ROUTE), up to eight times:
# route run 19's rounds took three and four starts, and the first round of
# its useful-skew ECO, which moved 448 cells, more than two. The list of such
# nets stays while the database that the round repairs is older than it.
# Three rounds: the first repairs on estimates for the nets it changes, which
# read setup +5.1 ps where the extraction of route run 18's trial read
# -87.1 ps (a repeater's 35-load net came out 96 ps slower once routed). The
# second repairs the first's database on its own extraction, and the third
# the second's, where it also takes out delay cells that paths short of setup
# no longer need for hold (CH_ECO_TRIM, eco.tcl).
CH_ECO_VARIANT ?= eco
CH_ECO_FIRST ?= eco1
CH_ECO_SECOND ?= eco2
CH_ECO_RESULTS = $(CH_WORK)/results/asap7/mc_channel/$(CH_ECO_VARIANT)
CH_ECO_LOGS = $(CH_WORK)/logs/asap7/mc_channel/$(CH_ECO_VARIANT)
CH_ECO_FIRST_RESULTS = $(CH_WORK)/results/asap7/mc_channel/$(CH_ECO_FIRST)
CH_ECO_SECOND_RESULTS = $(CH_WORK)/results/asap7/mc_channel/$(CH_ECO_SECOND)
CH_ECO_INPUTS = $(CH_FINAL_INPUTS) $(CH_HERE)/flow/mc_channel/eco.tcl \
  $(CH_HERE)/flow/common/eco_near_pins.tcl

# $(1): variant, $(2): results of the database that it repairs, $(3): settings
define ch_eco_round
	@if [ ! -f $(CH_WORK)/results/asap7/mc_channel/$(1)/6_1_fill.odb ] || \
	    [ $(2)/6_final.odb -nt $(CH_WORK)/results/asap7/mc_channel/$(1)/6_1_fill.odb ]; then \
	  if [ $(2)/6_final.odb -nt $(CH_WORK)/results/asap7/mc_channel/$(1)/6_0_eco_access.txt ]; then \
	    rm -f $(CH_WORK)/results/asap7/mc_channel/$(1)/6_0_eco_access.txt \
	      $(CH_WORK)/logs/asap7/mc_channel/$(1)/6_0_eco_try*.log; \
	  fi; \
	  for attempt in 1 2 3 4 5 6 7 8; do \
	    $(CH_MAKE) FLOW_VARIANT=$(1) CH_ECO_SOURCE=$(2) $(3) RUN_SCRIPT=$(CH_HERE)/flow/mc_channel/eco.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco run && break; \
	    grep -q "FLW-1182" $(CH_WORK)/logs/asap7/mc_channel/$(1)/6_0_eco.log && [ $$attempt -lt 8 ] || exit 1; \
	    cp $(CH_WORK)/logs/asap7/mc_channel/$(1)/6_0_eco.log \
	      $(CH_WORK)/logs/asap7/mc_channel/$(1)/6_0_eco_try$$attempt.log; \
	  done; \
	fi
	@test -f $(CH_WORK)/results/asap7/mc_channel/$(1)/6_1_fill.odb || \
	  { echo "mc_channel: the ECO wrote no fill database in $(1)"; exit 1; }
	@if [ ! -f $(CH_WORK)/results/asap7/mc_channel/$(1)/6_final.gds ] || \
	    [ $(CH_WORK)/results/asap7/mc_channel/$(1)/6_1_fill.odb -nt \
	      $(CH_WORK)/results/asap7/mc_channel/$(1)/6_final.gds ]; then \
	  $(CH_MAKE) FLOW_VARIANT=$(1) do-6_report do-gds && \
	  cp $(CH_WORK)/results/asap7/mc_channel/$(1)/6_1_fill.sdc $(CH_WORK)/results/asap7/mc_channel/$(1)/6_final.sdc; \
	fi
	@grep -h "FLW-106\|FLW-117" $(CH_WORK)/logs/asap7/mc_channel/$(1)/6_0_eco.log
	@grep -h "^Corner\|FLW-095" $(CH_WORK)/reports/asap7/mc_channel/$(1)/6_final_corners.rpt \
	  $(CH_WORK)/logs/asap7/mc_channel/$(1)/6_report.log

endef

.PHONY: ch-eco
ch-eco: ch-final
	$(call ch_stamp,eco,$(CH_ECO_INPUTS),eco,END)
	$(call ch_eco_round,$(CH_ECO_FIRST),$(CH_RESULTS))
	$(call ch_eco_round,$(CH_ECO_SECOND),$(CH_ECO_FIRST_RESULTS))
	$(call ch_eco_round,$(CH_ECO_VARIANT),$(CH_ECO_SECOND_RESULTS),CH_ECO_TRIM=1)

# VIEWS
# The partition's hand-off views, from its final database after the ECO
.PHONY: ch-views
ch-views: ch-eco
	$(MAKE) --no-print-directory views-ch

# FLOORPLAN CHECK
CH_CHECK_FLOORPLAN = openroad -python $(CH_HERE)/scripts/check_floorplan.py
CH_CASES = $(CH_HERE)/tests/cases
CH_CASE_LEFS = --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: ch-check-floorplan check-floorplan-selftest
ch-check-floorplan:
	$(CH_CHECK_FLOORPLAN) $(CH_RESULTS)/3_3_place_gp.odb $(CH_HERE)/flow/mc_channel/config.mk

# Each bad case must fail, on its own item
define ch_expect_fail
	@mkdir -p $(CH_WORK)
	@if $(CH_CHECK_FLOORPLAN) $(CH_CASES)/$(1) $(CH_CASES)/$(2) $(CH_CASE_LEFS) >$(CH_WORK)/selftest.log 2>&1; then \
	  cat $(CH_WORK)/selftest.log; echo "check_floorplan passed $(1) with $(2)"; exit 1; fi
	@grep "^FAIL  $(3)" $(CH_WORK)/selftest.log || { cat $(CH_WORK)/selftest.log; echo "no '$(3)' failure"; exit 1; }
endef

check-floorplan-selftest: top-check-floorplan-selftest
	$(CH_CHECK_FLOORPLAN) $(CH_CASES)/check_floorplan_good.def $(CH_CASES)/check_floorplan_settings.mk $(CH_CASE_LEFS)
	$(call ch_expect_fail,check_floorplan_moved_pin.def,check_floorplan_settings.mk,pin sides)
	$(call ch_expect_fail,check_floorplan_open_chain.def,check_floorplan_settings.mk,scan chains)
	$(call ch_expect_fail,check_floorplan_good.def,check_floorplan_settings_m7.mk,routing layer limit)
	$(call ch_expect_fail,check_floorplan_missing.def,check_floorplan_settings.mk,inputs)
