# FLAT TIMING
FLAT_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
FLAT_CH_OUT ?= build/signoff/mc_channel
FLAT_TOP_OUT ?= build/signoff/thelxinoe_mc
FLAT_WORK ?= build/checks/flat_timing
FLAT_TOP ?= thelxinoe_mc
FLAT_INSTANCES ?= u_ch0 u_ch1 u_ch2 u_ch3
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_DIR ?= constraints
FLAT_LIB_CONFIG ?= flow/thelxinoe_mc/config.mk
FLAT_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
# Integrated clock gates, whose enables held at 1 are timed as X
FLAT_CLOCK_GATES ?= ICG*_ASAP7_*
# The flow's SCAN_EN_FREE would leave scan_en free in the functional SDC
FLAT_STA = env -u SCAN_EN_FREE sta -no_init -no_splash -threads 2 -exit
FLAT_PRINT = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLAT_LIB_CONFIG))
FLAT_LIST_slow = WC_NLDM_LIB_FILES
FLAT_LIST_fast = BC_NLDM_LIB_FILES
# Sign-off names its parasitics by corner
FLAT_SPEF_slow = SS
FLAT_SPEF_fast = FF

# $(1): mode, $(2): corner
define flat_run
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(FLAT_TOP) \
	FLAT_LIBERTY="$$($(FLAT_PRINT) print-$(FLAT_LIST_$(2)) | sed -n 's/^$(FLAT_LIST_$(2)): //p')" \
	FLAT_MACRO_LIBERTY="$(strip $(FLAT_MACRO_LIBS))" \
	FLAT_NETLISTS="$(FLAT_TOP_OUT)/layout/final.v $(FLAT_CH_OUT)/layout/final.v" \
	FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(FLAT_SPEF_$(2)).spef \
	FLAT_PARTITIONS="$(foreach instance,$(FLAT_INSTANCES),$(instance) $(FLAT_CH_OUT)/parasitics/$(FLAT_SPEF_$(2)).spef)" \
	FLAT_SDC=$(FLAT_SDC_DIR)/$(FLAT_TOP).$(1).sdc FLAT_CLOCK_GATES="$(FLAT_CLOCK_GATES)" \
	$(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_WORK)/$(1)_$(2).log 2>&1 || true

endef

.PHONY: flat-timing flat-timing-fixture flat-timing-selftest

flat-timing:
	@mkdir -p $(FLAT_WORK)
	@rm -f $(FLAT_WORK)/*.log
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner))))
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_WORK)/$${mode}_$${corner}.log; \
	  if grep -q "^flat_timing $$mode $$corner: .*: PASS$$" $$log 2>/dev/null; then \
	    grep "^flat_timing $$mode $$corner: " $$log; \
	  else \
	    failed=1; \
	    grep "^flat_timing $$mode $$corner: .*FAIL" $$log 2>/dev/null || \
	      echo "flat_timing $$mode $$corner: FAIL (no verdict in $$log)"; \
	  fi; \
	done; done; \
	if [ $$failed = 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; exit 1; fi

# FIXTURE
# A small block hardened twice into a small top, in the layout that sign-off
# writes. ASAP7 has one set of extraction rules, so both corners get the
# flow's one SPEF.
FLAT_CASES = tests/cases/flat_timing
FLAT_FIXTURE = build/flat_timing_fixture
FLAT_FIXTURE_FLOW = $(abspath $(FLAT_FIXTURE))/flow
FLAT_FIXTURE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLAT_FIXTURE_FLOW) NUM_CORES=2
FLAT_BLOCK_RESULTS = $(FLAT_FIXTURE_FLOW)/results/asap7/flat_block/base
FLAT_FIXTURE_TOP_RESULTS = $(FLAT_FIXTURE_FLOW)/results/asap7/flat_top/base
FLAT_FIXTURE_ARGS = FLAT_TOP=flat_top FLAT_INSTANCES="u_blk0 u_blk1" \
  FLAT_CH_OUT=$(FLAT_FIXTURE)/out/flat_block FLAT_TOP_OUT=$(FLAT_FIXTURE)/out/flat_top \
  FLAT_SDC_DIR=$(FLAT_CASES)/flat_top FLAT_LIB_CONFIG=$(FLAT_CASES)/flat_top/config.mk FLAT_MACRO_LIBS=
FLAT_CHECK = $(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-timing $(FLAT_FIXTURE_ARGS)

# $(1): design, $(2): its results
define flat_fixture_out
	@mkdir -p $(FLAT_FIXTURE)/out/$(1)/layout $(FLAT_FIXTURE)/out/$(1)/parasitics
	cp $(2)/6_final.spef $(FLAT_FIXTURE)/out/$(1)/parasitics/SS.spef
	cp $(2)/6_final.spef $(FLAT_FIXTURE)/out/$(1)/parasitics/FF.spef
	cp $(2)/6_final.v $(FLAT_FIXTURE)/out/$(1)/layout/final.v
endef

$(FLAT_FIXTURE)/out/flat_block/layout/final.v: $(wildcard $(FLAT_CASES)/flat_block/*)
	rm -rf $(FLAT_FIXTURE_FLOW)/*/asap7/flat_block
	@mkdir -p $(FLAT_FIXTURE)
	$(FLAT_FIXTURE_ORFS) DESIGN_CONFIG=$(abspath $(FLAT_CASES))/flat_block/config.mk \
	  generate_abstract > $(FLAT_FIXTURE)/flat_block.log 2>&1 || \
	  { tail -20 $(FLAT_FIXTURE)/flat_block.log; exit 1; }
	$(call flat_fixture_out,flat_block,$(FLAT_BLOCK_RESULTS))

$(FLAT_FIXTURE)/out/flat_top/layout/final.v: $(FLAT_FIXTURE)/out/flat_block/layout/final.v \
  $(wildcard $(FLAT_CASES)/flat_top/*)
	rm -rf $(FLAT_FIXTURE_FLOW)/*/asap7/flat_top
	$(FLAT_FIXTURE_ORFS) DESIGN_CONFIG=$(abspath $(FLAT_CASES))/flat_top/config.mk \
	  BLOCK_VIEWS=$(FLAT_BLOCK_RESULTS) $(FLAT_FIXTURE_TOP_RESULTS)/6_final.v > $(FLAT_FIXTURE)/flat_top.log 2>&1 || \
	  { tail -20 $(FLAT_FIXTURE)/flat_top.log; exit 1; }
	$(call flat_fixture_out,flat_top,$(FLAT_FIXTURE_TOP_RESULTS))

flat-timing-fixture: $(FLAT_FIXTURE)/out/flat_top/layout/final.v
	$(FLAT_CHECK) FLAT_WORK=$(FLAT_FIXTURE)/check

# SELF-TEST
# Each broken input, in the functional mode at the slow corner, must fail with
# its own line.
FLAT_BAD = $(FLAT_FIXTURE)/selftest
FLAT_BAD_INPUTS = $(FLAT_BAD)/inputs
FLAT_GOOD_BLOCK = $(FLAT_FIXTURE)/out/flat_block
FLAT_GOOD_TOP = $(FLAT_FIXTURE)/out/flat_top

# $(1): case, $(2): pattern of the line that it must print, $(3): settings
define flat_bad_case
	@if $(FLAT_CHECK) FLAT_WORK=$(FLAT_BAD)/$(1) FLAT_MODES=func FLAT_CORNERS=slow $(3) \
	  > $(FLAT_BAD)/$(1).log 2>&1; then \
	  cat $(FLAT_BAD)/$(1).log; echo "flat-timing-selftest: FAIL ($(1) passed)"; exit 1; fi
	@grep -E '$(2)' $(FLAT_BAD)/$(1).log | sed 's/^/$(1): /' | grep . || \
	  { cat $(FLAT_BAD)/$(1).log; echo "flat-timing-selftest: FAIL ($(1) failed for another reason)"; exit 1; }
endef

flat-timing-selftest: flat-timing-fixture
	@rm -rf $(FLAT_BAD)
	@mkdir -p $(FLAT_BAD_INPUTS)/no_netlist/parasitics $(FLAT_BAD_INPUTS)/no_spef/layout \
	  $(FLAT_BAD_INPUTS)/renamed/layout $(FLAT_BAD_INPUTS)/sdc_open $(FLAT_BAD_INPUTS)/sdc_fast
	@cp $(FLAT_GOOD_BLOCK)/parasitics/*.spef $(FLAT_BAD_INPUTS)/no_netlist/parasitics
	@cp $(FLAT_GOOD_TOP)/layout/final.v $(FLAT_BAD_INPUTS)/no_spef/layout
	@cp -r $(FLAT_GOOD_BLOCK)/parasitics $(FLAT_BAD_INPUTS)/renamed
	@sed 's/^module flat_block /module flat_block_renamed /' $(FLAT_GOOD_BLOCK)/layout/final.v \
	  > $(FLAT_BAD_INPUTS)/renamed/layout/final.v
	@sed '/set_output_delay/d' $(FLAT_CASES)/flat_top/flat_top.func.sdc > $(FLAT_BAD_INPUTS)/sdc_open/flat_top.func.sdc
	@sed 's/-period 800/-period 300/' $(FLAT_CASES)/flat_top/flat_top.func.sdc > $(FLAT_BAD_INPUTS)/sdc_fast/flat_top.func.sdc
	$(call flat_bad_case,copy_without_spef,FAIL u_blk1 has [0-9]+ unannotated nets,FLAT_INSTANCES=u_blk0)
	$(call flat_bad_case,missing_netlist,FAIL \(missing netlist .*final\.v\),FLAT_CH_OUT=$(FLAT_BAD_INPUTS)/no_netlist)
	$(call flat_bad_case,missing_spef,FAIL \(missing SPEF .*SS\.spef\),FLAT_TOP_OUT=$(FLAT_BAD_INPUTS)/no_spef)
	$(call flat_bad_case,unlinked_block,FAIL .link of flat_top left,FLAT_CH_OUT=$(FLAT_BAD_INPUTS)/renamed)
	$(call flat_bad_case,unconstrained_outputs,FAIL [0-9]+ unconstrained endpoints?$$,FLAT_SDC_DIR=$(FLAT_BAD_INPUTS)/sdc_open)
	$(call flat_bad_case,setup_violation,FAIL setup slack -,FLAT_SDC_DIR=$(FLAT_BAD_INPUTS)/sdc_fast)
	$(call flat_bad_case,no_verdict,FAIL .no verdict in,FLAT_STA=true)
	$(call flat_bad_case,gates_left_closed,FAIL [0-9]+ unconstrained endpoints?$$,FLAT_MODES=shift FLAT_CLOCK_GATES=)
	@echo "flat-timing-selftest: PASS"
