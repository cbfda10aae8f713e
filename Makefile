THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
BUILD := build
export FLOW_HOME

include tools/tools.mk

.PHONY: all ci model views signoff signoff-port signoff-top check-scan-placed port top synth-port synth-top place-port place-top equiv-port early-port early-top timing-top \
	check-floorplan check-floorplan-top check-floorplan-case signoff-front-port signoff-front-top timing-port views-port clean FORCE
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

FINAL_VIEWS := $(BUILD)/psc_port/views_final
ROUTED_VIEWS := $(FINAL_VIEWS)/psc_port.lef $(FINAL_VIEWS)/psc_port_slow.lib $(FINAL_VIEWS)/psc_port_fast.lib $(FINAL_VIEWS)/psc_port_typical.lib
$(BUILD)/psc_port/views_final.sig: $(BUILD)/psc_port/final.odb FORCE
	$(SIGN) $< flow/views_final.tcl $(BACK_END) flow/platform.tcl -- $(TOOL_VERSIONS)
$(ROUTED_VIEWS) &: $(BUILD)/psc_port/views_final.sig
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

# sign-off's front end and early checks; the mutants' runs take most of the time and go side by side
SIGNOFF_JOBS ?= 8
signoff-front-port:
	signoff run signoff/psc_port.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)
signoff-front-top:
	signoff run signoff/psc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)
early-port: $(BUILD)/psc_port/place.odb
	signoff run signoff/psc_port.toml --early $(BUILD)/psc_port/place.def
early-top: $(BUILD)/psc_top/synth.v $(PARTITION_VIEWS)
	signoff run signoff/psc_top.toml --early $(BUILD)/psc_top/synth.v -D view=views_place

CI_STEPS := tools signoff-front-port signoff-front-top place-port equiv-port early-port early-top \
	check-floorplan check-floorplan-case check-reset-rtl check-vt-case check-utilization-case check-channels-case \
	check-clock-balance-case check-reset-case check-scan-placed

# the partition's chains, stitched after the first placement, shifted before routing
check-scan-placed: $(BUILD)/psc_port/place.odb
	$(MAKE) --no-print-directory check-scan-port check-scan-case SCAN_STAGE=place

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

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
include scripts/checks.mk
include scripts/integration.mk

# hand-off views of each level: GDS, abstract, timing views by corner, netlist, parasitics and
# the constraints of each mode
HANDOFF := $(BUILD)/views
views: backend-port backend-top
	mkdir -p $(HANDOFF)/psc_port $(HANDOFF)/psc_top
	cp $(BUILD)/psc_port/final.gds $(HANDOFF)/psc_port/psc_port.gds
	cp $(ROUTED_VIEWS) $(HANDOFF)/psc_port/
	cp $(BUILD)/psc_port/final.v $(HANDOFF)/psc_port/psc_port.v
	cp $(BUILD)/psc_port/final.spef $(HANDOFF)/psc_port/psc_port.spef
	cp $(BUILD)/psc_port/final.odb $(HANDOFF)/psc_port/psc_port.odb
	cp $(BUILD)/psc_top/final.gds $(HANDOFF)/psc_top/psc_top.gds
	cp $(BUILD)/psc_top/final.v $(HANDOFF)/psc_top/psc_top.v
	cp $(BUILD)/psc_top/final.spef $(HANDOFF)/psc_top/psc_top.spef
	cp $(BUILD)/psc_top/final.odb $(HANDOFF)/psc_top/psc_top.odb
	for corner in SS FF TT; do \
		CORNER=$$corner $(call layout,psc_top,views_final_$$corner,flow/views_final.tcl); \
	done
	cp $(BUILD)/psc_top/views_final/* $(HANDOFF)/psc_top/
	for level in psc_port psc_top; do \
		for mode in func shift; do \
			HANDOFF_MODE=$$mode HANDOFF_DIR=$(abspath $(HANDOFF))/$$level \
				$(call layout,$$level,handoff_$$mode,flow/handoff_sdc.tcl); \
		done; \
	done

# every level from its RTL to GDS, then sign-off of the partition and of the top, which reads the
# partition's run, and the project's own checks; every step runs, and any failure fails the target
SIGNOFF_STEPS := signoff-port signoff-top checks flat-timing
# --record renews runs/signoff.csv, which is then committed
SIGNOFF_ARGS ?=
signoff-port: backend-port
	signoff run signoff/psc_port.toml -D tree=$(BUILD)/psc_port -j $(THREADS) $(SIGNOFF_ARGS)
signoff-top: backend-top
	signoff run signoff/psc_top.toml -D tree=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS)
signoff: backend-port backend-top
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }
