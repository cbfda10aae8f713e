# synthesis by gatesyn, layout by laypnr, equivalence by eqcheck

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1; laypnr --version 2>/dev/null | head -1; eqcheck --version 2>/dev/null | head -1)

# the layout tool's own options in the back end: the clock tree's skew bound, under half of the
# port-register window, and its slew aim at the slow corner; a time limit on each detailed route
export CTS_TOOL_ARGS := -max_skew 30 -max_slew 45 -max_sink_slew 45
export ROUTE_TOOL_ARGS := -droute_time_limit 3600

# settings of the layout tool's own for the top's back end, sourced after each stage reads its database
export TOP_LAYOUT_HOOK := tools/top_layout.tcl

# $(1) level, $(2) rtl files, $(3) black boxes
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_FILES="$(2)" SYNTH_BLACKBOX="$(3)" \
	SYNTH_SDC=flow/$(1).sdc SYNTH_RESETS="$($(1)_RESETS)" THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }

# $(1) level, $(2) stage, $(3) script, $(4) the level's build folder
layout_in = LEVEL=$(1) BUILD=$(4) THREADS=$(THREADS) \
	laypnr -exit -no_splash -threads $(THREADS) $(3) > $(4)/$(2).log 2>&1 \
	|| { grep -v '^\[INFO' $(4)/$(2).log | tail -30; exit 1; }

# $(1) level, $(2) stage, $(3) script
layout = $(call layout_in,$(1),$(2),$(3),$(BUILD)/$(1))

# $(1) level, $(2) netlist; proves it against the RTL with scan held off
equivalence = tools/eqcheck_run $(1) $(2) $(BUILD)/$(1)/equiv "$($(1)_RTL)" "$($(1)_BLACKBOX)"
equivalence_inputs = tools/eqcheck_run tools/eqcheck_$(1).yaml
# $(1) level, $(2) netlist, $(3) work folder, $(4) rtl files, $(5) black boxes; the same proof for a
# level built from another copy of the sources
equivalence_in = tools/eqcheck_run $(1) $(2) $(3) "$(4)" "$(5)"

# the tools must be installed; a missing one fails the run
.PHONY: tools
tools:
	@for tool in gatesyn laypnr eqcheck poppy; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# $(1) level, $(2) rtl files, $(3) black boxes, $(4) output folder
synthesize_in = SYNTH_TOP=$(1) SYNTH_OUT=$(4) SYNTH_FILES="$(2)" SYNTH_BLACKBOX="$(3)" \
	SYNTH_SDC=flow/$(1).sdc SYNTH_RESETS="$($(1)_RESETS)" THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }

# $(1) old netlist, $(2) new netlist, $(3) output name; the compare points at which two synthesized
# netlists of one level differ, registers paired by name and scan held off
netlist_differences = tools/eqcheck_points $(1) $(2) $(3)
