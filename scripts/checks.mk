# OWN CHECKS
CHECK_WORK ?= build/checks
CHECK_CASES = tests/cases
CHECK_CH_RESULTS ?= build/flow_ch/results/asap7/mc_channel/base
CHECK_TOP_RESULTS ?= build/flow_top/results/asap7/thelxinoe_mc/base
CHECK_CH_REPORT ?= build/signoff/mc_channel/report.json
CHECK_TOP_REPORT ?= build/signoff/thelxinoe_mc/report.json

# Newest placed or later database of each level
CHECK_STAGES = 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 4_1_cts 4_cts \
  5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final
check_found = $(wildcard $(addprefix $(1)/,$(addsuffix .odb,$(CHECK_STAGES))))
check_newest = $(if $(call check_found,$(1)),$(firstword $(shell ls -t $(call check_found,$(1)))))
# Each level's final database is the ECO variant's, once it exists
CHECK_CH_ECO_DB ?= build/flow_ch/results/asap7/mc_channel/eco/6_final.odb
CHECK_CH_DB = $(or $(wildcard $(CHECK_CH_ECO_DB)),$(call check_newest,$(CHECK_CH_RESULTS)))
CHECK_TOP_ECO_DB ?= build/flow_top/results/asap7/thelxinoe_mc/eco/6_final.odb
CHECK_TOP_DB = $(or $(wildcard $(CHECK_TOP_ECO_DB)),$(call check_newest,$(CHECK_TOP_RESULTS)))

.PHONY: checks checks-selftest xcheck xcheck-selftest scan-shift scan-shift-top scan-shift-selftest \
  check-targets check-targets-selftest

checks: xcheck scan-shift scan-shift-top check-targets

checks-selftest: xcheck-selftest scan-shift-selftest check-targets-selftest

# FOUR-STATE RESET CHECK
xcheck:
	python3 scripts/xcheck.py --build $(CHECK_WORK)/xcheck

# dfi_init_start without its reset must show X until initialization sets it
XCHECK_BAD = $(CHECK_WORK)/xcheck_selftest

xcheck-selftest:
	@mkdir -p $(XCHECK_BAD)
	sed "0,/dfi_init_start <= 1'b0;/{//d}" rtl/channel/dfi_cmd.sv > $(XCHECK_BAD)/dfi_cmd.sv
	@! cmp -s rtl/channel/dfi_cmd.sv $(XCHECK_BAD)/dfi_cmd.sv || { echo "xcheck-selftest: reset of dfi_init_start not found"; exit 1; }
	@if python3 scripts/xcheck.py --replace $(XCHECK_BAD)/dfi_cmd.sv --build $(XCHECK_BAD) > $(XCHECK_BAD)/xcheck.log 2>&1; then \
	  cat $(XCHECK_BAD)/xcheck.log; echo "xcheck-selftest: FAIL (xcheck passed dfi_init_start without reset)"; exit 1; fi
	@grep -E "^X +dfi[0-3]_init_start|^xcheck: FAIL" $(XCHECK_BAD)/xcheck.log
	@grep -qE "^X +dfi0_init_start" $(XCHECK_BAD)/xcheck.log || { cat $(XCHECK_BAD)/xcheck.log; echo "xcheck-selftest: FAIL (no X on dfi0_init_start)"; exit 1; }
	@echo "xcheck-selftest: PASS"

# SCAN SHIFT
SCAN_WORK = $(CHECK_WORK)/scan_shift
SCAN_TOP_WORK = $(CHECK_WORK)/scan_shift_top
SCAN_BAD = $(CHECK_WORK)/scan_shift_selftest
SCAN_ARGS = --chains $(CHECK_CH_RESULTS)/scan_chains.tsv --expect 4 --top mc_channel \
  --clock ch_clk --hold scan_en=1

# The top's stitch numbers its chains from 0 on scan_in[19:16], and scan_mode
# gives both clock roots to scan_clk. The partitions are black boxes.
SCAN_TOP_ARGS = --chains $(CHECK_TOP_RESULTS)/scan_chains.tsv --expect 4 --port-offset 16 \
  --top thelxinoe_mc --clock scan_clk --hold scan_mode=1 scan_en=1 mc_rst_n=1 hresetn=1

# $(1): database, $(2): folder for its netlist and black boxes, $(3): netlist name
define scan_netlist
	@test -n "$(1)" || { echo "scan-shift: FAIL (no placed database of $(3))"; exit 1; }
	@mkdir -p $(2)
	SCAN_DB=$(1) SCAN_NETLIST=$(2)/$(3).v SCAN_BLACKBOX=$(2)/blackbox.v \
	  openroad -no_init -no_splash -exit scripts/scan_shift.tcl > $(2)/netlist.log 2>&1 || \
	  { cat $(2)/netlist.log; echo "scan-shift: FAIL (netlist not written)"; exit 1; }
endef

scan-shift:
	$(call scan_netlist,$(CHECK_CH_DB),$(SCAN_WORK),mc_channel)
	python3 scripts/scan_shift.py --netlist $(SCAN_WORK)/mc_channel.v --blackbox $(SCAN_WORK)/blackbox.v \
	  $(SCAN_ARGS) --build $(SCAN_WORK)

scan-shift-top:
	$(call scan_netlist,$(CHECK_TOP_DB),$(SCAN_TOP_WORK),thelxinoe_mc)
	python3 scripts/scan_shift.py --netlist $(SCAN_TOP_WORK)/thelxinoe_mc.v --blackbox $(SCAN_TOP_WORK)/blackbox.v \
	  $(SCAN_TOP_ARGS) --build $(SCAN_TOP_WORK)

# Chain 1 cut at its 1000th flop, whose SI is tied low, must fail alone
scan-shift-selftest:
	$(call scan_netlist,$(CHECK_CH_DB),$(SCAN_BAD),mc_channel)
	@instance=$$(awk -F'\t' '$$1 == 1 && $$2 == 1000 {print $$3}' $(CHECK_CH_RESULTS)/scan_chains_order.tsv | tr -d '\\'); \
	test -n "$$instance" || { echo "scan-shift-selftest: FAIL (no flop 1000 in chain 1)"; exit 1; }; \
	echo "scan-shift-selftest: SI of $$instance tied low"; \
	NAME="\\$$instance " awk 'index($$0, ENVIRON["NAME"]) {hit = 1} hit && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") {hit = 0} {print}' \
	  $(SCAN_BAD)/mc_channel.v > $(SCAN_BAD)/mc_channel_cut.v
	@! cmp -s $(SCAN_BAD)/mc_channel.v $(SCAN_BAD)/mc_channel_cut.v || { echo "scan-shift-selftest: FAIL (SI not found)"; exit 1; }
	@if python3 scripts/scan_shift.py --netlist $(SCAN_BAD)/mc_channel_cut.v --blackbox $(SCAN_BAD)/blackbox.v \
	  $(SCAN_ARGS) --build $(SCAN_BAD) > $(SCAN_BAD)/scan_shift.log 2>&1; then \
	  cat $(SCAN_BAD)/scan_shift.log; echo "scan-shift-selftest: FAIL (the cut chain passed)"; exit 1; fi
	@cat $(SCAN_BAD)/scan_shift.log
	@grep -q "^chain 1 .*FAIL" $(SCAN_BAD)/scan_shift.log && ! grep -q "^chain [023] .*FAIL" $(SCAN_BAD)/scan_shift.log || \
	  { echo "scan-shift-selftest: FAIL (chain 1 alone should fail)"; exit 1; }
	@echo "scan-shift-selftest: PASS"

# TARGETS THAT SIGNOFF DOES NOT MEASURE
CHECK_TARGETS = openroad -no_init -no_splash -python scripts/check_targets.py \
  --partition-results $(CHECK_CH_RESULTS) --top-results $(CHECK_TOP_RESULTS) \
  $(if $(wildcard $(CHECK_CH_ECO_DB)),--partition-final $(CHECK_CH_ECO_DB)) \
  $(if $(wildcard $(CHECK_TOP_ECO_DB)),--top-final $(CHECK_TOP_ECO_DB)) \
  --partition-report $(CHECK_CH_REPORT) --top-report $(CHECK_TOP_REPORT)

check-targets:
	$(CHECK_TARGETS)

# Cell lists and outlines stand in for the databases. The good ones must pass
# their rows, and an SLVT-heavy list and a 14 um channel must fail them.
check-targets-selftest:
	@mkdir -p $(CHECK_WORK)
	@$(CHECK_TARGETS) --cells partition=$(CHECK_CASES)/check_targets_cells.txt \
	  --outlines $(CHECK_CASES)/check_targets_outlines.txt > $(CHECK_WORK)/targets_good.log 2>&1 || true
	@grep -qE "^SLVT share, partition .* PASS$$" $(CHECK_WORK)/targets_good.log && \
	  grep -qE "^top channel width .* PASS$$" $(CHECK_WORK)/targets_good.log || \
	  { cat $(CHECK_WORK)/targets_good.log; echo "check-targets-selftest: FAIL (good cases not passed)"; exit 1; }
	@if $(CHECK_TARGETS) --cells partition=$(CHECK_CASES)/check_targets_slvt_heavy.txt \
	  --outlines $(CHECK_CASES)/check_targets_wide_channel.txt > $(CHECK_WORK)/targets_bad.log 2>&1; then \
	  cat $(CHECK_WORK)/targets_bad.log; echo "check-targets-selftest: FAIL (bad cases passed)"; exit 1; fi
	@grep -E "^(SLVT share, partition|top channel width) " $(CHECK_WORK)/targets_bad.log
	@grep -qE "^SLVT share, partition .*[0-9] % .* FAIL$$" $(CHECK_WORK)/targets_bad.log && \
	  grep -qE "^top channel width .*[0-9] um .* FAIL$$" $(CHECK_WORK)/targets_bad.log || \
	  { cat $(CHECK_WORK)/targets_bad.log; echo "check-targets-selftest: FAIL (bad cases not measured and failed)"; exit 1; }
	@echo "check-targets-selftest: PASS"
