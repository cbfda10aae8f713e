include tools/sim.mk

SIM_THREADS ?= 3
PYTHON ?= python3 -B

# the layouts judged: a build tree with psc_port/ and psc_top/, as sign-off's tree; TOP_PARTITION is
# the partition that the top was built with, whose netlist and routed views it holds
CHECK_TREE ?= $(BUILD)
PORT_TREE ?= $(CHECK_TREE)/psc_port
TOP_TREE ?= $(CHECK_TREE)/psc_top
TOP_PARTITION ?= $(CHECK_TREE)/psc_port
CHECKS := $(BUILD)/checks

# the partition netlist whose chains are shifted: the routed one, or the placed one in CI
SCAN_STAGE ?= final
SRAM_MODELS := $(wildcard sim/sram/*.v)

.PHONY: checks checks-case check-vt check-vt-case check-utilization check-utilization-case \
	check-channels check-channels-case check-clock-balance check-clock-balance-case \
	check-scan check-scan-port check-scan-top check-scan-case \
	check-reset check-reset-rtl check-reset-netlist check-reset-case \
	check-macro-power check-macro-power-eco check-macro-power-case check-eco-unchanged check-eco-unchanged-case

checks: check-vt check-utilization check-channels check-clock-balance check-scan check-reset
checks-case: check-vt-case check-utilization-case check-channels-case check-clock-balance-case \
	check-scan-case check-reset-case check-macro-power-case check-eco-unchanged-case

$(CHECKS):
	mkdir -p $@

# a case passes when its command fails and its log shows the reason given
# $(1) log, $(2) command, $(3) text of the reason
expect_failure = { $(2); } > $(1) 2>&1; status=$$?; cat $(1) | grep -v '^Warning'; \
	test $$status -ne 0 && grep -q '$(3)' $(1) || { echo "$@: the bad case did not fail as expected"; exit 1; }

# SLVT share of each level's cells
check-vt:
	$(PYTHON) scripts/check_vt.py $(PORT_TREE)/final.def --level psc_port
	$(PYTHON) scripts/check_vt.py $(TOP_TREE)/final.def --level psc_top
check-vt-case: | $(CHECKS)
	@$(call expect_failure,$(CHECKS)/vt_case.log,$(PYTHON) scripts/check_vt.py tests/cases/vt_bad.def --level psc_port,over 32%)

# utilization of the routed partition
check-utilization:
	$(PYTHON) scripts/check_utilization.py $(PORT_TREE)/final.def
check-utilization-case: | $(CHECKS)
	@$(call expect_failure,$(CHECKS)/utilization_case.log,$(PYTHON) scripts/check_utilization.py tests/cases/utilization_bad.def,is not 56%)

# channels between the partitions at the top
check-channels:
	$(PYTHON) scripts/check_channels.py $(TOP_TREE)/final.def --partition-lef $(TOP_PARTITION)/views_final/psc_port.lef
channels_case = $(PYTHON) scripts/check_channels.py tests/cases/channels_bad.def --partition-lef tests/cases/channels_bad.lef
check-channels-case: | $(CHECKS)
	@$(call expect_failure,$(CHECKS)/channels_case.log,$(channels_case),over 10 um)

# the top's clock arrival at each partition plus the partition's own insertion delay, against the
# top's registers; the partition's timing view is read for its clock-tree path
# $(1) top netlist, $(2) its parasitics, $(3) partition view, $(4) partition netlist, $(5) its parasitics
balance_script = sta -no_splash -threads $(SIM_THREADS) -exit scripts/check_clock_balance.tcl
balance = MEASURE=top TOP_NETLIST=$(strip $(1)) TOP_SPEF=$(strip $(2)) PARTITION_LIB=$(strip $(3)) RESULT=$(CHECKS)/$@.result $(balance_script) \
	&& MEASURE=partition PARTITION_NETLIST=$(strip $(4)) PARTITION_SPEF=$(strip $(5)) RESULT=$(CHECKS)/$@.result $(balance_script)
balance_trees = $(call balance,$(TOP_TREE)/final.v,$(TOP_TREE)/final.spef,$(TOP_PARTITION)/views_final/psc_port_slow.lib,\
	$(TOP_PARTITION)/final.v,$(TOP_PARTITION)/final.spef)
check-clock-balance: | $(CHECKS)
	@{ $(balance_trees); } > $(CHECKS)/clock_balance.log 2>&1; \
		status=$$?; grep '^check_clock_balance' $(CHECKS)/clock_balance.log; \
		test $$status -eq 0 && grep -q '^check_clock_balance: pass' $(CHECKS)/clock_balance.log
BALANCE_CASE := tests/cases/clock_balance_bad
balance_case = $(call balance,$(BALANCE_CASE)/top.v,$(BALANCE_CASE)/top.spef,$(BALANCE_CASE)/psc_port_slow.lib,\
	$(BALANCE_CASE)/psc_port.v,$(BALANCE_CASE)/psc_port.spef)
check-clock-balance-case: | $(CHECKS)
	@$(call expect_failure,$(CHECKS)/clock_balance_case.log,$(balance_case),off the top.s mean)

# scan shift through every chain of the routed netlists, with the kit's cell models
$(CHECKS)/cells.v: tests/scan/cell_models.py | $(CHECKS)
	$(PYTHON) tests/scan/cell_models.py --platform $(PLATFORM) --out $@

# $(1) folder, $(2) netlists; a run passes on its exit and the verdict line of its log
scan_bench = $(call simulate,$(1)/sim.log,scan_tb,+incdir+$(1) tests/scan/scan_tb.sv $(2) $(CHECKS)/cells.v $(SRAM_MODELS))
judge = status=$$?; grep -E '^(scan|reset|SCAN|RESET|ERROR)|error:' $(1); test $$status -eq 0 && grep -q '^$(2) PASS' $(1)

check-scan: check-scan-port check-scan-top
check-scan-port: $(CHECKS)/cells.v
	$(PYTHON) tests/scan/scan_chains.py --partition $(PORT_TREE)/$(SCAN_STAGE).v --out $(CHECKS)/scan_port
	@$(call scan_bench,$(CHECKS)/scan_port,$(CHECKS)/scan_port/psc_port.v); $(call judge,$(CHECKS)/scan_port/sim.log,SCAN)
check-scan-top: $(CHECKS)/cells.v
	$(PYTHON) tests/scan/scan_chains.py --partition $(TOP_PARTITION)/final.v --top $(TOP_TREE)/final.v --out $(CHECKS)/scan_top
	@$(call scan_bench,$(CHECKS)/scan_top,$(CHECKS)/scan_top/psc_top.v $(CHECKS)/scan_top/psc_port.v); \
		$(call judge,$(CHECKS)/scan_top/sim.log,SCAN)

# the routed partition with one scan flop's enable tied low
SCAN_CASE := $(CHECKS)/scan_case
scan_case = $(call scan_bench,$(SCAN_CASE),$(SCAN_CASE)/psc_port.v); cat $(SCAN_CASE)/sim.log; grep -q '^SCAN PASS' $(SCAN_CASE)/sim.log
check-scan-case: $(CHECKS)/cells.v
	$(PYTHON) tests/scan/scan_chains.py --partition $(PORT_TREE)/$(SCAN_STAGE).v --case tests/cases/scan_enable_low.txt --out $(SCAN_CASE)
	@$(call expect_failure,$(CHECKS)/scan_case.log,$(scan_case),^SCAN FAIL: 1 of 8)

# four-state reset of the top, on its RTL and with the partition's synthesized netlist; a patched
# copy of the sources is named by RESET_SOURCE, the folder that holds its rtl/, and the files that
# its patches add by RESET_ADDED
RESET_SOURCE ?=
RESET_ADDED ?=
RESET_RTL = $(addprefix $(RESET_SOURCE),$(psc_top_RTL) $(RESET_ADDED))
TOP_ONLY_RTL = $(addprefix $(RESET_SOURCE),$(filter-out rtl/port/%,$(psc_top_RTL) $(RESET_ADDED)))
reset_bench = $(call simulate,$(1)/sim.log,reset_tb,tests/reset/reset_tb.sv $(2) $(SRAM_MODELS) $(CHECKS)/cells.v)

check-reset: check-reset-rtl check-reset-netlist
check-reset-rtl: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/reset_rtl
	@$(call reset_bench,$(CHECKS)/reset_rtl,$(RESET_RTL)); $(call judge,$(CHECKS)/reset_rtl/sim.log,RESET)
check-reset-netlist: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/reset_netlist
	@$(call reset_bench,$(CHECKS)/reset_netlist,$(TOP_ONLY_RTL) $(PORT_TREE)/synth.v); \
		$(call judge,$(CHECKS)/reset_netlist/sim.log,RESET)

# the top with an APB slave whose pslverr has no reset
RESET_CASE := $(CHECKS)/reset_case
RESET_CASE_RTL := $(subst rtl/top/apb_slave.v,tests/cases/reset_apb_slave.v,$(psc_top_RTL))
reset_case = $(call reset_bench,$(RESET_CASE),$(RESET_CASE_RTL)); cat $(RESET_CASE)/sim.log; grep -q '^RESET PASS' $(RESET_CASE)/sim.log
check-reset-case: $(CHECKS)/cells.v
	@mkdir -p $(RESET_CASE)
	@$(call expect_failure,$(CHECKS)/reset_case.log,$(reset_case),apb_pslverr unknown)

# the top's figure of the partition's power against the partition's whole run of the same revision,
# in sign-off's own folder of runs
# $(1) top configuration, $(2) the partition run's name
SIGNOFF_OUT := build/signoff
macro_power = $(PYTHON) scripts/check_macro_power.py $(1) $(SIGNOFF_OUT)/$(2)/report.json
check-macro-power:
	$(call macro_power,signoff/psc_top.toml,psc_port)
check-macro-power-eco:
	$(call macro_power,signoff/psc_top_eco.toml,psc_port_eco)

# a figure typed in from an earlier partition run, and a matching one from a run that did not pass
POWER_CASE := tests/cases/macro_power
check-macro-power-case: | $(CHECKS)
	@$(call expect_failure,$(CHECKS)/macro_power_stale.log,$(PYTHON) scripts/check_macro_power.py $(POWER_CASE)/stale.toml $(POWER_CASE)/partition_report.json,off by -0.122 mW)
	@$(call expect_failure,$(CHECKS)/macro_power_partial.log,$(PYTHON) scripts/check_macro_power.py $(POWER_CASE)/matching.toml $(POWER_CASE)/partial_report.json,is PARTIAL)

# the final revision's partition, where the timing ECO swapped no cell, against the frozen one,
# file for file; it stands in for sign-off's frozen check, which does not compare a layout with
# itself
check-eco-unchanged:
	$(PYTHON) scripts/check_unchanged.py $(BUILD)/psc_port/final.def $(ECO)/psc_port/final.def \
		$(BUILD)/psc_port/final.v $(ECO)/psc_port/final.v

# a layout with one cell moved
UNCHANGED_CASE := tests/cases/unchanged
check-eco-unchanged-case: | $(CHECKS)
	@$(call expect_failure,$(CHECKS)/unchanged_case.log,$(PYTHON) scripts/check_unchanged.py $(UNCHANGED_CASE)/frozen.def $(UNCHANGED_CASE)/moved.def,differs from)
