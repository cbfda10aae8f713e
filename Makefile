THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
BUILD := build
export FLOW_HOME

include tools/tools.mk

.PHONY: all ci model views signoff signoff-port signoff-top check-scan-placed port top synth-port synth-top place-port place-top equiv-port early-port early-top timing-top \
	check-floorplan check-floorplan-top check-floorplan-case signoff-front-port signoff-front-top signoff-bench-port signoff-bench-top \
	signoff-mutants-port signoff-mutants-top timing-port views-port clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%/synth.sig $(BUILD)/%/synth.v

all: port top

# the RTL of each level is the file list of its design description, which sign-off reads too
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
psc_port_RTL := $(call design_files,psc_port)
psc_port_BLACKBOX :=
psc_port_RESETS := rst_n
psc_top_RTL := $(call design_files,psc_top)
psc_top_BLACKBOX := psc_port
psc_top_RESETS := rst_n presetn

COMMON := flow/platform.tcl flow/load.tcl scripts/stamp
SIGN = @scripts/stamp $@

$(BUILD)/psc_port $(BUILD)/psc_top:
	mkdir -p $@

# each stage runs again only when the content of its inputs changes; the .sig files hold the sums

# synthesis
$(BUILD)/%/synth.sig: FORCE | $(BUILD)/%
	$(SIGN) $($*_RTL) tools/synth.tcl flow/platform.tcl flow/$*.sdc -- $(TOOL_VERSIONS) $($*_BLACKBOX)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sig
	rm -rf $(BUILD)/$*/stages
	$(call synthesize,$*,$($*_RTL),$($*_BLACKBOX))

synth-port: $(BUILD)/psc_port/synth.v
synth-top: $(BUILD)/psc_top/synth.v

# layout stages: $(1) level, $(2) stage, $(3) input of the stage, $(4) script, $(5) more inputs
define layout_stage
$(BUILD)/$(1)/$(2).sig: $(3) $(5) FORCE
	$$(SIGN) $(3) $(4) $(5) $(COMMON) -- $(TOOL_VERSIONS) $(THREADS)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sig
	$$(call layout,$(1),$(2),$(4))
endef

# partition: floorplan, scan swap, power grid, placement with its checks, and the views for the top
$(eval $(call layout_stage,psc_port,floorplan,$(BUILD)/psc_port/synth.v,flow/floorplan_port.tcl,flow/psc_port.sdc))
$(eval $(call layout_stage,psc_port,scan,$(BUILD)/psc_port/floorplan.odb,flow/scan_swap.tcl,flow/scan_chains.tcl))
$(eval $(call layout_stage,psc_port,pdn,$(BUILD)/psc_port/scan.odb,flow/pdn_port.tcl))
$(eval $(call layout_stage,psc_port,place,$(BUILD)/psc_port/pdn.odb,flow/place.tcl,flow/scan_chains.tcl flow/psc_port.sdc))

VIEWS := $(BUILD)/psc_port/views_place
PARTITION_VIEWS := $(VIEWS)/psc_port.lef $(VIEWS)/psc_port_slow.lib $(VIEWS)/psc_port_fast.lib $(VIEWS)/psc_port_typical.lib
$(BUILD)/psc_port/views.sig: $(BUILD)/psc_port/place.odb FORCE
	$(SIGN) $< flow/views.tcl flow/psc_port.sdc flow/platform.tcl -- $(TOOL_VERSIONS)
$(PARTITION_VIEWS) &: $(BUILD)/psc_port/views.sig
	for corner in SS FF TT; do \
		STAGE=place CORNER=$$corner $(call layout,psc_port,views_$$corner,flow/views.tcl); \
	done
views-port: $(PARTITION_VIEWS)

place-port: $(BUILD)/psc_port/place.odb
port: place-port

# partition back end: clock tree, global and detailed routing, final checks, GDS and routed views
BACK_END := flow/load_corners.tcl flow/psc_port.sdc tools/tools.mk
$(eval $(call layout_stage,psc_port,cts,$(BUILD)/psc_port/place.odb,flow/cts.tcl,$(BACK_END)))
$(eval $(call layout_stage,psc_port,groute,$(BUILD)/psc_port/cts.odb,flow/groute.tcl,$(BACK_END)))
$(eval $(call layout_stage,psc_port,route,$(BUILD)/psc_port/groute.odb,flow/route.tcl,$(BACK_END)))
$(eval $(call layout_stage,psc_port,final,$(BUILD)/psc_port/route.odb,flow/final.tcl,$(BACK_END)))

PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach name,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(PLATFORM)/lef/$(name).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/psc_port/gds.sig: $(BUILD)/psc_port/final.odb FORCE
	$(SIGN) $(BUILD)/psc_port/final.def flow/gds.py -- $(GDS_LEFS) $(GDS_CELLS)
# the kit ships no layout of the SRAM macros, which stay empty cells
$(BUILD)/psc_port/final.gds: $(BUILD)/psc_port/gds.sig
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/psc_port/final.def --top psc_port --platform $(PLATFORM) \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $@ > $(BUILD)/psc_port/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/psc_port/gds.log; exit 1; }

# each corner's session extracts its own SPEF beside the views; the kit has one set of RC rules, so
# the three carry the same parasitics but for rounding
FINAL_VIEWS := $(BUILD)/psc_port/views_final
ROUTED_VIEWS := $(FINAL_VIEWS)/psc_port.lef $(FINAL_VIEWS)/psc_port_slow.lib $(FINAL_VIEWS)/psc_port_fast.lib $(FINAL_VIEWS)/psc_port_typical.lib
CORNER_SPEFS = $(foreach corner,SS FF TT,$(1)/views_final_$(corner).spef)
$(BUILD)/psc_port/views_final.sig: $(BUILD)/psc_port/final.odb FORCE
	$(SIGN) $< flow/views_final.tcl $(BACK_END) flow/platform.tcl -- $(TOOL_VERSIONS)
$(ROUTED_VIEWS) $(call CORNER_SPEFS,$(BUILD)/psc_port) &: $(BUILD)/psc_port/views_final.sig
	for corner in SS FF TT; do \
		CORNER=$$corner $(call layout,psc_port,views_final_$$corner,flow/views_final.tcl); \
	done

cts-port: $(BUILD)/psc_port/cts.odb
groute-port: $(BUILD)/psc_port/groute.odb
route-port: $(BUILD)/psc_port/route.odb
final-port: $(BUILD)/psc_port/final.odb
gds-port: $(BUILD)/psc_port/final.gds
views-final-port: $(ROUTED_VIEWS)
backend-port: gds-port views-final-port

# top: the same stages with the partition's placed views
export PARTITION_LEF := $(word 1,$(PARTITION_VIEWS))
export PARTITION_LIB := $(word 2,$(PARTITION_VIEWS))
$(eval $(call layout_stage,psc_top,floorplan,$(BUILD)/psc_top/synth.v,flow/floorplan_top.tcl,flow/psc_top.sdc $(PARTITION_VIEWS)))
$(eval $(call layout_stage,psc_top,scan,$(BUILD)/psc_top/floorplan.odb,flow/scan_swap.tcl,flow/scan_chains.tcl))
$(eval $(call layout_stage,psc_top,pdn,$(BUILD)/psc_top/scan.odb,flow/pdn_top.tcl))
$(eval $(call layout_stage,psc_top,place,$(BUILD)/psc_top/pdn.odb,flow/place.tcl,flow/scan_chains.tcl flow/psc_top.sdc))

place-top: $(BUILD)/psc_top/place.odb
top: place-top

# timing of a placed level against a given core period
CORE_PERIOD ?= 1298.7
timing-port: $(BUILD)/psc_port/place.odb
	CORE_PERIOD=$(CORE_PERIOD) $(call layout,psc_port,timing_$(CORE_PERIOD),flow/report_timing.tcl)
timing-top: $(BUILD)/psc_top/place.odb
	CORE_PERIOD=$(CORE_PERIOD) $(call layout,psc_top,timing_$(CORE_PERIOD),flow/report_timing.tcl)

# equivalence of the placed netlist with the RTL
$(BUILD)/psc_port/equiv.sig: $(BUILD)/psc_port/place.odb FORCE
	$(SIGN) $(BUILD)/psc_port/place.v $(psc_port_RTL) $(call equivalence_inputs,psc_port) -- $(TOOL_VERSIONS)
$(BUILD)/psc_port/equiv.pass: $(BUILD)/psc_port/equiv.sig
	$(call equivalence,psc_port,$(BUILD)/psc_port/place.v)
	touch $@
equiv-port: $(BUILD)/psc_port/equiv.pass

# floorplan and scan targets of the placed partition
check-floorplan: $(BUILD)/psc_port/place.odb
	DEF=$(BUILD)/psc_port/place.def openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan-top: $(BUILD)/psc_top/place.odb
	DEF=$(BUILD)/psc_top/place.def LEVEL=psc_top openroad -exit -no_splash scripts/check_floorplan.tcl

# the check must fail on the committed bad floorplan
check-floorplan-case:
	! DEF=tests/cases/floorplan_bad.def openroad -exit -no_splash scripts/check_floorplan.tcl

# sign-off's front end and early checks, each run in a folder of its own, so that they can go side
# by side and leave the whole runs' folders alone; the mutant check builds and runs its own bench,
# so it runs apart from the bench and coverage checks and starts with them
SIGNOFF_JOBS ?= 8
MUTANT_JOBS_PORT ?= $(SIGNOFF_JOBS)
MUTANT_JOBS_TOP ?= $(SIGNOFF_JOBS)
signoff-front-port: signoff-bench-port signoff-mutants-port
signoff-front-top: signoff-bench-top signoff-mutants-top
signoff-bench-port:
	signoff run signoff/psc_port.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_front/psc_port
signoff-bench-top:
	signoff run signoff/psc_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_front/psc_top
signoff-mutants-port:
	signoff run signoff/psc_port.toml --only mutants -j $(MUTANT_JOBS_PORT) --out $(BUILD)/signoff_mutants/psc_port
signoff-mutants-top:
	signoff run signoff/psc_top.toml --only mutants -j $(MUTANT_JOBS_TOP) --out $(BUILD)/signoff_mutants/psc_top
early-port: $(BUILD)/psc_port/place.odb
	signoff run signoff/psc_port.toml --early $(BUILD)/psc_port/place.def --out $(BUILD)/signoff_early/psc_port
early-top: $(BUILD)/psc_top/synth.v $(PARTITION_VIEWS)
	signoff run signoff/psc_top.toml --early $(BUILD)/psc_top/synth.v -D view=views_place --out $(BUILD)/signoff_early/psc_top

# the released levels' RTL and bench are frozen, so their mutant runs are part of make signoff
# alone; the derivative's function checks, its mutants and its partition's flow through placement
# join CI
CI_STEPS := tools signoff-mutants-128-top signoff-mutants-128-port signoff-bench-128-top signoff-bench-128-port \
	signoff-bench-top signoff-bench-port fix-inputs signoff-bench-fix-top signoff-bench-fix-port \
	place-port equiv-port early-port early-top check-floorplan check-floorplan-case \
	d128-inputs d128-place-port equiv-128-port early-128-port early-128-top check-floorplan-128 check-chain-queue-case \
	check-egress-gap-128 check-egress-gap-128-case \
	check-reset-rtl check-vt-case check-utilization-case check-channels-case \
	check-clock-balance-case check-reset-case check-scan-placed check-macro-power-case check-eco-unchanged-case

# the partition's chains, stitched after the first placement, shifted before routing
check-scan-placed: $(BUILD)/psc_port/place.odb
	$(MAKE) --no-print-directory check-scan-port check-scan-case SCAN_STAGE=place

# the steps go side by side, each with its own log under build/ci; a step's result file is written
# whether it passed or not, so that the steps after it still run
CI := $(BUILD)/ci
CI_CORES ?= $(shell nproc)
# the top's mutant run is the longest step, so it gets the most jobs
ci_share = $(shell echo $$(( $(CI_CORES) / $(1) > 1 ? $(CI_CORES) / $(1) : 1 )))
CI_MUTANT_JOBS_TOP ?= $(shell echo $$(( $(CI_CORES) * 2 / 3 > 1 ? $(CI_CORES) * 2 / 3 : 1 )))
CI_MUTANT_JOBS_PORT ?= $(call ci_share,3)
CI_SIGNOFF_JOBS ?= $(call ci_share,5)
CI_THREADS ?= $(shell echo $$(( $(CI_CORES) > 7 ? $(CI_CORES) / 4 : 2 )))

# steps that share a build product wait for the step that makes it: the placed partition, the
# cell models of the simulations, and the fix revision's and the derivative's patched sources
$(foreach step,equiv-port early-port early-top check-floorplan check-scan-placed,$(eval $(CI)/$(step).result: $(CI)/place-port.result))
$(foreach step,check-reset-case check-scan-placed,$(eval $(CI)/$(step).result: $(CI)/check-reset-rtl.result))
$(foreach step,signoff-bench-fix-port signoff-bench-fix-top,$(eval $(CI)/$(step).result: $(CI)/fix-inputs.result))
$(foreach step,signoff-bench-128-port signoff-bench-128-top signoff-mutants-128-port signoff-mutants-128-top d128-place-port \
	check-chain-queue-case check-egress-gap-128,$(eval $(CI)/$(step).result: $(CI)/d128-inputs.result))
$(foreach step,equiv-128-port early-128-port early-128-top check-floorplan-128,$(eval $(CI)/$(step).result: $(CI)/d128-place-port.result))
$(foreach step,check-chain-queue-case check-egress-gap-128 check-egress-gap-128-case,$(eval $(CI)/$(step).result: $(CI)/check-reset-rtl.result))

# the mutant runs are the longest steps, so every other step yields the cores to them
CI_LEAD_STEPS := signoff-mutants-128-top signoff-mutants-128-port
$(CI)/%.result:
	@start=$$(date +%s); \
	if $(if $(filter $*,$(CI_LEAD_STEPS)),,nice -n 10) $(MAKE) --no-print-directory -j1 $* THREADS=$(CI_THREADS) SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) \
		MUTANT_JOBS_TOP=$(CI_MUTANT_JOBS_TOP) MUTANT_JOBS_PORT=$(CI_MUTANT_JOBS_PORT) > $(CI)/$*.log 2>&1; \
	then result=pass; else result=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $@; \
	echo "$$result  $* ($$seconds s)"

ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@date +%s > $(CI)/start
	@$(MAKE) --no-print-directory -j $(CI_CORES) $(foreach step,$(CI_STEPS),$(CI)/$(step).result)
	@passed=0; failed=""; \
	echo "== CI summary, $(CI_CORES) cores; sign-off jobs: $(CI_MUTANT_JOBS_TOP) and $(CI_MUTANT_JOBS_PORT) for the mutants of the top and the partition, $(CI_SIGNOFF_JOBS) for the other runs; $(CI_THREADS) layout threads a step"; \
	for step in $(CI_STEPS); do \
		if [ -f $(CI)/$$step.result ]; then read result seconds < $(CI)/$$step.result; else result=FAIL; seconds=-; fi; \
		printf '%-26s %-5s %6s s\n' $$step $$result $$seconds; \
		if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	for step in $$failed; do echo "== $$step, last lines of $(CI)/$$step.log"; tail -30 $(CI)/$$step.log; done; \
	echo "$$passed passed, $$(echo $$failed | wc -w) failed, $$(( $$(date +%s) - $$(cat $(CI)/start) )) s in all"; \
	test -z "$$failed"

# the layout picture of the README, from the routed partition
picture: $(BUILD)/psc_port/final.def
	python3 flow/picture.py $< doc/images/psc_port.png

# protocol models, outside CI
model:
	$(MAKE) -C verif/murphi model

clean:
	rm -rf $(BUILD)/psc_port $(BUILD)/psc_top

FORCE:
include flow/top.mk
include flow/eco.mk
include flow/fix.mk
include flow/derivative.mk
include scripts/checks.mk
include scripts/link_depth.mk
include scripts/ops_room.mk
include scripts/chain_queue.mk
include scripts/integration.mk

# hand-off views of the three revisions under build/views/REVISION/LEVEL: the routed database, GDS,
# abstract, timing views and parasitics by corner, routed netlist and the constraints of each mode;
# a revision's partition views are those that its top was signed off with
HANDOFF := $(BUILD)/views
role_SS := slow
role_FF := fast
role_TT := typical
copy = mkdir -p $(@D) && cp $< $@

# $(1) revision folder, $(2) level, $(3) build folder, $(4) corner
define handoff_spef
$(1)/$(2)_$(role_$(4)).spef: $(3)/views_final_$(4).spef
	$$(copy)
endef

# $(1) revision, $(2) level, $(3) the level's build folder, $(4) settings of its sessions, $(5) the
# partition views that a top's session reads
define handoff
HANDOFF_$(1) += $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.odb .gds .v .lef _slow.lib _fast.lib _typical.lib \
	_slow.spef _fast.spef _typical.spef _func.sdc _shift.sdc)
$(HANDOFF)/$(1)/$(2)/$(2).odb: $(3)/final.odb
	$$(copy)
$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/final.odb
	mkdir -p $$(@D) && cp $(3)/final.v $$@
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/final.gds
	$$(copy)
$(HANDOFF)/$(1)/$(2)/$(2).lef: $(3)/views_final/$(2).lef
	$$(copy)
$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(3)/views_final/$(2)_%.lib
	$$(copy)
$$(foreach corner,SS FF TT,$$(eval $$(call handoff_spef,$(HANDOFF)/$(1)/$(2),$(2),$(3),$$(corner))))
$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(3)/final.odb flow/handoff_sdc.tcl flow/$(2).sdc $(5)
	mkdir -p $$(@D)
	HANDOFF_MODE=$$* HANDOFF_DIR=$$(abspath $$(@D)) $(4) $$(call layout_in,$(2),handoff_$$*,flow/handoff_sdc.tcl,$(3))
endef

$(eval $(call handoff,frozen,psc_port,$(BUILD)/psc_port,,))
$(eval $(call handoff,frozen,psc_top,$(BUILD)/psc_top,,$(ROUTED_VIEWS)))
$(eval $(call handoff,final,psc_port,$(ECO)/psc_port,CORE_PERIOD=$(ECO_PERIOD),))
$(eval $(call handoff,final,psc_top,$(ECO)/psc_top,CORE_PERIOD=$(ECO_PERIOD) PARTITION_VIEWS_FINAL=$(ECO_VIEWS),$(ECO_ROUTED_VIEWS)))
$(eval $(call handoff,fix,psc_port,$(FIX)/psc_port,CORE_PERIOD=$(ECO_PERIOD),))
$(eval $(call handoff,fix,psc_top,$(FIX)/psc_top,CORE_PERIOD=$(ECO_PERIOD) PARTITION_VIEWS_FINAL=$(FIX_VIEWS),$(FIX_ROUTED_VIEWS)))

.PHONY: views-frozen views-final views-fix
views-frozen: $(HANDOFF_frozen)
views-final: $(HANDOFF_final)
views-eco: views-final
views-fix: $(HANDOFF_fix)

$(HANDOFF)/manifest.txt: $(HANDOFF_frozen) $(HANDOFF_final) $(HANDOFF_fix)
	@cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$^); do \
		test -s $$file || { echo "empty view: $$file"; exit 1; }; \
		printf '%12d  %s\n' $$(stat -c %s $$file) $$file; \
	done > manifest.txt

# files that no rule makes any more are removed, so the folder holds only the current views
views: $(HANDOFF)/manifest.txt
	rm -f $(filter-out $(HANDOFF_frozen) $(HANDOFF_final) $(HANDOFF_fix) $<,$(shell find $(HANDOFF) -type f 2>/dev/null))
	find $(HANDOFF) -mindepth 1 -type d -empty -delete
	@cat $<

# the three revisions and the 128-ONU derivative from their RTL to GDS, a whole sign-off run of each
# level, the own checks and flat timing; each revision is a chain in which the partition's run ends
# before its top's starts, since the top's levels check reads it, and the four chains go side by
# side; every step runs, and any failure fails the target
SIGNOFF_FROZEN_STEPS := signoff-port signoff-top checks flat-timing check-ops-room
SIGNOFF_LOGS := $(BUILD)/signoff_logs
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

# $(1) chain, $(2) its steps; each step's output goes to its own log, of which the verdicts are printed
signoff_chain = failed=""; mkdir -p $(SIGNOFF_LOGS); \
	for step in $(2); do \
		echo "$(1): $$step started at $$(date +%H:%M)"; \
		if $(MAKE) --no-print-directory -j1 $$step $(if $(dry_run),,> $(SIGNOFF_LOGS)/$$step.log 2>&1); then \
			result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
		grep -hE '^(SIGNOFF |check_|flat timing)' $(SIGNOFF_LOGS)/$$step.log 2>/dev/null | sed 's/^/$(1):   /'; \
		echo "$(1): $$step $$result at $$(date +%H:%M)"; \
		test $$result = passed || tail -20 $(SIGNOFF_LOGS)/$$step.log 2>/dev/null; \
	done; \
	test -z "$$failed" || { echo "$(1): failed:$$failed"; exit 1; }

.PHONY: signoff-frozen
signoff-frozen: backend-port backend-top
	+@$(call signoff_chain,frozen,$(SIGNOFF_FROZEN_STEPS))
signoff: backend-port backend-top eco
	$(MAKE) --no-print-directory -k -j 4 signoff-frozen signoff-eco signoff-fix signoff-128

# --record renews runs/signoff.csv, which is then committed
SIGNOFF_ARGS ?=

# sign-off runs share the machine's memory in slots of about 10 GB: a partition's run takes one
# and a top's run two, four slots in all. Run 34 measured 11.5 GB for a partition's run and
# 19.1 GB for a top's, both at four jobs; the top's peak falls in its first 37 minutes, before
# drc, which then takes about 45 minutes at 11.5 GB, so a top's run gives its second slot back
# after SIGNOFF_TOP_HEAVY_MINUTES. scripts/slots.sh waits for the slots, each a lock file under
# SIGNOFF_LOGS, and runs the command in a shell of its own, so the partition-power result that
# a top's command reads goes to it through the environment.
SIGNOFF_SLOTS ?= 4
SIGNOFF_TOP_HEAVY_MINUTES ?= 50
SIGNOFF_THREADS ?= 4
shell_quote = '$(subst ','\'',$(1))'
# $(1) slots, $(2) command, $(3) seconds after which every slot but the first is given back
with_slots = SIGNOFF_SLOTS=$(SIGNOFF_SLOTS) SIGNOFF_LOGS=$(SIGNOFF_LOGS) power=$${power-} \
	scripts/slots.sh $@ $(1) $(3) -- $(call shell_quote,$(2))
top_slots = $(call with_slots,2,$(1),$$(( $(SIGNOFF_TOP_HEAVY_MINUTES) * 60 )))

signoff-port: backend-port
	$(call with_slots,1,signoff run signoff/psc_port.toml -D tree=$(BUILD)/psc_port -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS))
# the top's run goes on after a stale partition power, which still fails the target
signoff-top: backend-top
	power=0; $(call macro_power,signoff/psc_top.toml,psc_port) || power=1; \
	$(call top_slots,signoff run signoff/psc_top.toml -D tree=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) && test $$power -eq 0)
