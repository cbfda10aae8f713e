# the 128-ONU derivative: the fix revision's sources with every patch under eco/, then the
# derivative's own patches under derivative/, in a copy under build/d128/src that its sign-off
# configurations and layout read
D128 := $(BUILD)/d128
D128_PATCHES := $(sort $(wildcard derivative/*.patch))
D128_SOURCE := $(D128)/src
D128_PERIOD := 1.25

.PHONY: d128-source d128-designs d128-inputs signoff-bench-128-port signoff-bench-128-top

$(eval $(call fix_source,$(D128),$(D128_SOURCE),$(FIX_PATCHES) $(D128_PATCHES)))
d128-source: $(D128_SOURCE)/.applied

# the derivative's design descriptions follow the frozen ones, with the copy's files
D128_ADDED_psc_port := rtl/port/chain_queue.v
D128_ADDED_psc_top := rtl/port/chain_queue.v
designs/%_128.json: designs/%.json scripts/eco_design.py flow/derivative.mk
	python3 scripts/eco_design.py $< $@ --period-ns $(D128_PERIOD) --copy $(D128_SOURCE) $(addprefix --add ,$(D128_ADDED_$*))
d128-designs: designs/psc_port_128.json designs/psc_top_128.json
d128-inputs: d128-source d128-designs

signoff-bench-128-port: d128-inputs
	signoff run signoff/psc_port_128.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_front/psc_port_128
signoff-bench-128-top: d128-inputs
	signoff run signoff/psc_top_128.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_front/psc_top_128

# synthesis of each level from the copy, with the released script and constraints at the
# derivative's period from the first run on
D128_PERIOD_PS := 1250
D128_RTL_psc_port := $(addprefix $(D128_SOURCE)/,$(psc_port_RTL) $(D128_ADDED_psc_port))
D128_RTL_psc_top := $(addprefix $(D128_SOURCE)/,$(psc_top_RTL) $(D128_ADDED_psc_top))

.PHONY: d128-synth

$(D128)/psc_port $(D128)/psc_top:
	mkdir -p $@

define d128_synthesis
$(D128)/$(1)/synth.sig: $(D128_SOURCE)/.applied FORCE | $(D128)/$(1)
	$$(SIGN) $$(D128_RTL_$(1)) tools/synth.tcl flow/platform.tcl flow/$(1).sdc -- $$(TOOL_VERSIONS) $$($(1)_BLACKBOX) $$(D128_PERIOD_PS)
$(D128)/$(1)/synth.v: $(D128)/$(1)/synth.sig
	rm -rf $(D128)/$(1)/stages
	CORE_PERIOD=$$(D128_PERIOD_PS) $$(call synthesize_in,$(1),$$(D128_RTL_$(1)),$$($(1)_BLACKBOX),$(D128)/$(1))
endef
$(foreach level,psc_port psc_top,$(eval $(call d128_synthesis,$(level))))
d128-synth: $(D128)/psc_port/synth.v $(D128)/psc_top/synth.v

# layout with the released stage scripts: the derivative's partition in its own outline, at 56% of
# its synthesized area (Specification, Derivative floorplan), and its top on the partition's views
# with the clock tree's wider wires on its upper half, because on the derivative's wider strip the
# root-only rule left 62 ps at a leaf buffer's input, over the tree's 60 ps, and the upper half
# read 57.5 ps
D128_CORE_WIDTH := 202.176
D128_CORE_HEIGHT := 101.520
D128_PLACE_VIEWS := $(D128)/psc_port/views_place
D128_PARTITION_VIEWS := $(D128_PLACE_VIEWS)/psc_port.lef $(D128_PLACE_VIEWS)/psc_port_slow.lib \
	$(D128_PLACE_VIEWS)/psc_port_fast.lib $(D128_PLACE_VIEWS)/psc_port_typical.lib
D128_VIEWS := $(D128)/psc_port/views_final
D128_ROUTED_VIEWS := $(D128_VIEWS)/psc_port.lef $(D128_VIEWS)/psc_port_slow.lib $(D128_VIEWS)/psc_port_fast.lib \
	$(D128_VIEWS)/psc_port_typical.lib
D128_SETTINGS_psc_port := CORE_PERIOD=$(D128_PERIOD_PS) CORE_WIDTH=$(D128_CORE_WIDTH) CORE_HEIGHT=$(D128_CORE_HEIGHT)
D128_SETTINGS_psc_top := CORE_PERIOD=$(D128_PERIOD_PS) CTS_NDR=half PARTITION_LEF=$(word 1,$(D128_PARTITION_VIEWS)) \
	PARTITION_LIB=$(word 2,$(D128_PARTITION_VIEWS)) PARTITION_VIEWS_FINAL=$(D128_VIEWS)

# $(1) level, $(2) stage, $(3) input of the stage, $(4) script, $(5) more inputs, $(6) the folder
# under build/d128 when it is not the level's; the settings join
# the stage's sum, so that a new outline runs the stages again
define d128_stage
$(D128)/$(or $(6),$(1))/$(2).sig: $(3) $(5) FORCE
	@mkdir -p $(D128)/$(or $(6),$(1))
	$$(SIGN) $(3) $(4) $(5) $(COMMON) -- $(TOOL_VERSIONS) $(THREADS) $$(D128_SETTINGS_$(1))
$(D128)/$(or $(6),$(1))/$(2).odb: $(D128)/$(or $(6),$(1))/$(2).sig
	$$(D128_SETTINGS_$(1)) $$(call layout_in,$(1),$(2),$(4),$(D128)/$(or $(6),$(1)))
endef

# partition: floorplan to placement, its placed views for the top, then the back end
$(eval $(call d128_stage,psc_port,floorplan,$(D128)/psc_port/synth.v,flow/floorplan_port.tcl,flow/psc_port.sdc))
$(eval $(call d128_stage,psc_port,scan,$(D128)/psc_port/floorplan.odb,flow/scan_swap.tcl,flow/scan_chains.tcl))
$(eval $(call d128_stage,psc_port,pdn,$(D128)/psc_port/scan.odb,flow/pdn_port.tcl))
$(eval $(call d128_stage,psc_port,place,$(D128)/psc_port/pdn.odb,flow/place.tcl,flow/scan_chains.tcl flow/psc_port.sdc))
$(eval $(call d128_stage,psc_port,cts,$(D128)/psc_port/place.odb,flow/cts.tcl,$(BACK_END)))
$(eval $(call d128_stage,psc_port,groute,$(D128)/psc_port/cts.odb,flow/groute.tcl,$(BACK_END)))
$(eval $(call d128_stage,psc_port,route,$(D128)/psc_port/groute.odb,flow/route.tcl,$(BACK_END)))
$(eval $(call d128_stage,psc_port,final,$(D128)/psc_port/route.odb,flow/final.tcl,$(BACK_END)))

$(D128)/psc_port/views.sig: $(D128)/psc_port/place.odb FORCE
	$(SIGN) $< flow/views.tcl flow/psc_port.sdc flow/platform.tcl -- $(TOOL_VERSIONS) $(D128_SETTINGS_psc_port)
$(D128_PARTITION_VIEWS) &: $(D128)/psc_port/views.sig
	for corner in SS FF TT; do \
		STAGE=place CORNER=$$corner $(D128_SETTINGS_psc_port) $(call layout_in,psc_port,views_$$corner,flow/views.tcl,$(D128)/psc_port); \
	done

$(D128)/psc_port/gds.sig: $(D128)/psc_port/final.odb FORCE
	$(SIGN) $(D128)/psc_port/final.def flow/gds.py -- $(GDS_LEFS) $(GDS_CELLS)
$(D128)/psc_port/final.gds: $(D128)/psc_port/gds.sig
	$(PYTHON_EXE) flow/gds.py --def $(D128)/psc_port/final.def --top psc_port --platform $(PLATFORM) \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $@ > $(D128)/psc_port/gds.log 2>&1 \
		|| { tail -20 $(D128)/psc_port/gds.log; exit 1; }

$(D128)/psc_port/views_final.sig: $(D128)/psc_port/final.odb FORCE
	$(SIGN) $< flow/views_final.tcl $(BACK_END) flow/platform.tcl -- $(TOOL_VERSIONS) $(D128_SETTINGS_psc_port)
$(D128_ROUTED_VIEWS) $(call CORNER_SPEFS,$(D128)/psc_port) &: $(D128)/psc_port/views_final.sig
	for corner in SS FF TT; do \
		CORNER=$$corner $(D128_SETTINGS_psc_port) $(call layout_in,psc_port,views_final_$$corner,flow/views_final.tcl,$(D128)/psc_port); \
	done

.PHONY: d128-place-port d128-views-port d128-port d128-place-top d128-top d128-backend timing-128-port timing-128-top
d128-place-port: $(D128)/psc_port/place.odb
d128-views-port: $(D128_PARTITION_VIEWS)
d128-port: $(D128)/psc_port/final.gds $(D128_ROUTED_VIEWS)

# top: the same stages with the derivative partition's placed views, then its routed ones, to a
# first final layout under build/d128/psc_top_pre; the timing ECO of the final revision then takes
# it to build/d128/psc_top. Sign-off's timer read the port budget of bwm3_ready into u_port3 5.8 ps
# short where the layout's own read it 32.7 ps long: with the slow corner alone, sign-off counts the
# top's budgets from the register below, whose clock arrives 33 ps after that of the register that
# the layout's three corners chose, so the ECO counts from it too
D128_TOP_PRE := $(D128)/psc_top_pre
D128_ECO_REFERENCE := u_stats_pipe.g_frames[51].count[2]$$_SDFF_PP0_/CLK
$(D128_TOP_PRE)/synth.v: $(D128)/psc_top/synth.v
	mkdir -p $(D128_TOP_PRE) && cp $< $@
$(eval $(call d128_stage,psc_top,floorplan,$(D128_TOP_PRE)/synth.v,flow/floorplan_top.tcl,flow/psc_top.sdc $(D128_PARTITION_VIEWS),psc_top_pre))
$(eval $(call d128_stage,psc_top,scan,$(D128_TOP_PRE)/floorplan.odb,flow/scan_swap.tcl,flow/scan_chains.tcl,psc_top_pre))
$(eval $(call d128_stage,psc_top,pdn,$(D128_TOP_PRE)/scan.odb,flow/pdn_top.tcl,,psc_top_pre))
$(eval $(call d128_stage,psc_top,place,$(D128_TOP_PRE)/pdn.odb,flow/place.tcl,flow/scan_chains.tcl flow/psc_top.sdc,psc_top_pre))

D128_TOP_BACK_END := flow/load_corners.tcl flow/load_top.tcl flow/psc_top.sdc $(D128_ROUTED_VIEWS) tools/tools.mk $(TOP_LAYOUT_HOOK)
$(eval $(call d128_stage,psc_top,cts,$(D128_TOP_PRE)/place.odb,flow/cts_top.tcl,$(D128_TOP_BACK_END),psc_top_pre))
$(eval $(call d128_stage,psc_top,groute,$(D128_TOP_PRE)/cts.odb,flow/groute_top.tcl,$(D128_TOP_BACK_END),psc_top_pre))
$(eval $(call d128_stage,psc_top,route,$(D128_TOP_PRE)/groute.odb,flow/route_top.tcl,$(D128_TOP_BACK_END),psc_top_pre))
$(eval $(call d128_stage,psc_top,final,$(D128_TOP_PRE)/route.odb,flow/final_top.tcl,$(D128_TOP_BACK_END),psc_top_pre))
$(D128)/psc_top/route.sig: $(D128_TOP_PRE)/final.odb flow/eco.tcl $(D128_TOP_BACK_END) FORCE
	$(SIGN) $< flow/eco.tcl $(D128_TOP_BACK_END) $(COMMON) -- $(TOOL_VERSIONS) $(THREADS) $(D128_SETTINGS_psc_top) '$(D128_ECO_REFERENCE)'
$(D128)/psc_top/route.odb: $(D128)/psc_top/route.sig
	FROZEN=$(D128_TOP_PRE) CORE_REFERENCE_PIN='$(D128_ECO_REFERENCE)' $(D128_SETTINGS_psc_top) \
		$(call layout_in,psc_top,eco,flow/eco.tcl,$(D128)/psc_top)
$(eval $(call d128_stage,psc_top,final,$(D128)/psc_top/route.odb,flow/final_top.tcl,$(D128_TOP_BACK_END)))

D128_TOP_GDS_LEFS := $(GDS_LEFS) $(word 1,$(D128_ROUTED_VIEWS))
$(D128)/psc_top/gds.sig: $(D128)/psc_top/final.odb $(D128)/psc_port/final.gds FORCE
	$(SIGN) $(D128)/psc_top/final.def $(D128)/psc_port/final.gds flow/gds_top.py -- $(D128_TOP_GDS_LEFS) $(GDS_CELLS)
$(D128)/psc_top/final.gds: $(D128)/psc_top/gds.sig
	$(PYTHON_EXE) flow/gds_top.py --def $(D128)/psc_top/final.def --top psc_top --platform $(PLATFORM) \
		--lef $(D128_TOP_GDS_LEFS) --gds $(GDS_CELLS) --block psc_port=$(D128)/psc_port/final.gds \
		--allow-empty 'fakeram.*' --out $@ > $(D128)/psc_top/gds.log 2>&1 \
		|| { tail -20 $(D128)/psc_top/gds.log; exit 1; }

D128_TOP_VIEWS := $(D128)/psc_top/views_final
D128_TOP_ROUTED_VIEWS := $(D128_TOP_VIEWS)/psc_top.lef $(D128_TOP_VIEWS)/psc_top_slow.lib $(D128_TOP_VIEWS)/psc_top_fast.lib \
	$(D128_TOP_VIEWS)/psc_top_typical.lib
$(D128)/psc_top/views_final.sig: $(D128)/psc_top/final.odb FORCE
	$(SIGN) $< flow/views_final.tcl $(D128_TOP_BACK_END) flow/platform.tcl -- $(TOOL_VERSIONS) $(D128_SETTINGS_psc_top)
$(D128_TOP_ROUTED_VIEWS) $(call CORNER_SPEFS,$(D128)/psc_top) &: $(D128)/psc_top/views_final.sig
	for corner in SS FF TT; do \
		CORNER=$$corner $(D128_SETTINGS_psc_top) $(call layout_in,psc_top,views_final_$$corner,flow/views_final.tcl,$(D128)/psc_top); \
	done

d128-place-top: $(D128_TOP_PRE)/place.odb
d128-top: $(D128)/psc_top/final.gds $(D128_TOP_ROUTED_VIEWS)
d128-backend: d128-port d128-top

# placed timing against the derivative's period
timing-128-port: $(D128)/psc_port/place.odb
	$(D128_SETTINGS_psc_port) $(call layout_in,psc_port,timing_$(D128_PERIOD_PS),flow/report_timing.tcl,$(D128)/psc_port)
timing-128-top: $(D128_TOP_PRE)/place.odb
	$(D128_SETTINGS_psc_top) $(call layout_in,psc_top,timing_$(D128_PERIOD_PS),flow/report_timing.tcl,$(D128_TOP_PRE))

# the supply feed points of the derivative's die, from its routed top's M9 straps
.PHONY: bumps-128-top
bumps-128-top: $(D128)/psc_top/final.odb
	$(PYTHON_EXE) flow/bumps_top.py --def $(D128)/psc_top/final.def > signoff/psc_top_128_bumps.toml

# the own checks on the derivative's routed layouts, and the four-state reset on its copy
.PHONY: checks-128 flat-timing-128 check-floorplan-128 check-floorplan-128-top
checks-128: d128-backend
	$(MAKE) --no-print-directory check-vt check-utilization check-channels check-clock-balance check-scan check-reset \
		CHECK_TREE=$(D128) CHECKS=$(D128)/checks RESET_SOURCE=$(D128_SOURCE)/ RESET_ADDED="$(D128_ADDED_psc_top)" \
		CORE_PERIOD=$(D128_PERIOD_PS)
flat-timing-128: d128-backend
	@$(call with_slots,1,$(call flat_timing,$(D128),$(D128_PERIOD_PS)))
check-floorplan-128: $(D128)/psc_port/place.odb
	DEF=$(D128)/psc_port/place.def openroad -exit -no_splash scripts/check_floorplan.tcl
check-floorplan-128-top: $(D128_TOP_PRE)/place.odb
	DEF=$(D128_TOP_PRE)/place.def LEVEL=psc_top PARTITION_LEF=$(word 1,$(D128_PARTITION_VIEWS)) \
		openroad -exit -no_splash scripts/check_floorplan.tcl

# sign-off of the derivative as a chain of its own from synthesis on: the partition first, since
# the top reads its run, then the own checks and flat timing. Each run writes to its own folder
# under SIGNOFF_OUT, where the top's configuration and its power check read the partition's run.
# The partition's run takes two memory slots, since it held 14.0 GB at four jobs (Runs, record 40)
SIGNOFF_128_STEPS := d128-backend signoff-128-port signoff-128-top checks-128 flat-timing-128
.PHONY: signoff-128 signoff-128-port signoff-128-top check-macro-power-128
signoff-128-port: d128-port d128-inputs
	$(call with_slots,2,signoff run signoff/psc_port_128.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/psc_port_128 $(SIGNOFF_ARGS))
signoff-128-top: d128-top d128-inputs
	power=0; $(call macro_power,signoff/psc_top_128.toml,psc_port_128) || power=1; \
	$(call top_slots,signoff run signoff/psc_top_128.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/psc_top_128 $(SIGNOFF_ARGS) && test $$power -eq 0)
check-macro-power-128:
	$(call macro_power,signoff/psc_top_128.toml,psc_port_128)
signoff-128: d128-inputs
	+@$(call signoff_chain,d128,$(SIGNOFF_128_STEPS))

# CI: the partition's placed netlist proved against the copy's RTL, and sign-off's early checks of
# both levels, on the placed partition and on the top's synthesized netlist with the partition's
# placed views
.PHONY: equiv-128-port early-128-port early-128-top signoff-mutants-128-port signoff-mutants-128-top
$(D128)/psc_port/equiv.sig: $(D128)/psc_port/place.odb FORCE
	$(SIGN) $(D128)/psc_port/place.v $(D128_RTL_psc_port) $(call equivalence_inputs,psc_port) -- $(TOOL_VERSIONS)
$(D128)/psc_port/equiv.pass: $(D128)/psc_port/equiv.sig
	$(call equivalence_in,psc_port,$(D128)/psc_port/place.v,$(D128)/psc_port/equiv,$(D128_RTL_psc_port),)
	touch $@
equiv-128-port: $(D128)/psc_port/equiv.pass
early-128-port: $(D128)/psc_port/place.odb d128-inputs
	signoff run signoff/psc_port_128.toml --early $(D128)/psc_port/place.def --out $(BUILD)/signoff_early/psc_port_128
early-128-top: $(D128)/psc_top/synth.v $(D128_PARTITION_VIEWS) d128-inputs
	signoff run signoff/psc_top_128.toml --early $(D128)/psc_top/synth.v -D view=views_place --out $(BUILD)/signoff_early/psc_top_128
signoff-mutants-128-port: d128-inputs
	signoff run signoff/psc_port_128.toml --only mutants -j $(MUTANT_JOBS_PORT) --out $(BUILD)/signoff_mutants/psc_port_128
signoff-mutants-128-top: d128-inputs
	signoff run signoff/psc_top_128.toml --only mutants -j $(MUTANT_JOBS_TOP) --out $(BUILD)/signoff_mutants/psc_top_128
