# top back end with the routed partition's abstract, timing views and GDS: clock tree, global and
# detailed routing, final checks and the merged GDS
export PARTITION_VIEWS_FINAL := $(FINAL_VIEWS)
TOP_BACK_END := flow/load_corners.tcl flow/load_top.tcl flow/psc_top.sdc $(ROUTED_VIEWS) tools/tools.mk $(TOP_LAYOUT_HOOK)
$(eval $(call layout_stage,psc_top,cts,$(BUILD)/psc_top/place.odb,flow/cts_top.tcl,$(TOP_BACK_END)))
$(eval $(call layout_stage,psc_top,groute,$(BUILD)/psc_top/cts.odb,flow/groute_top.tcl,$(TOP_BACK_END)))
$(eval $(call layout_stage,psc_top,route,$(BUILD)/psc_top/groute.odb,flow/route_top.tcl,$(TOP_BACK_END)))
$(eval $(call layout_stage,psc_top,final,$(BUILD)/psc_top/route.odb,flow/final_top.tcl,$(TOP_BACK_END)))

# the four partitions are instances of the partition's own GDS; the SRAMs stay empty cells
TOP_GDS_LEFS := $(GDS_LEFS) $(word 1,$(ROUTED_VIEWS))
$(BUILD)/psc_top/gds.sig: $(BUILD)/psc_top/final.odb $(BUILD)/psc_port/final.gds FORCE
	$(SIGN) $(BUILD)/psc_top/final.def $(BUILD)/psc_port/final.gds flow/gds_top.py -- $(TOP_GDS_LEFS) $(GDS_CELLS)
$(BUILD)/psc_top/final.gds: $(BUILD)/psc_top/gds.sig
	$(PYTHON_EXE) flow/gds_top.py --def $(BUILD)/psc_top/final.def --top psc_top --platform $(PLATFORM) \
		--lef $(TOP_GDS_LEFS) --gds $(GDS_CELLS) --block psc_port=$(BUILD)/psc_port/final.gds \
		--allow-empty 'fakeram.*' --out $@ > $(BUILD)/psc_top/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/psc_top/gds.log; exit 1; }

# the top's routed views, a corner a session, with its parasitics beside them
TOP_FINAL_VIEWS := $(BUILD)/psc_top/views_final
TOP_ROUTED_VIEWS := $(TOP_FINAL_VIEWS)/psc_top.lef $(TOP_FINAL_VIEWS)/psc_top_slow.lib $(TOP_FINAL_VIEWS)/psc_top_fast.lib \
	$(TOP_FINAL_VIEWS)/psc_top_typical.lib
$(BUILD)/psc_top/views_final.sig: $(BUILD)/psc_top/final.odb FORCE
	$(SIGN) $< flow/views_final.tcl $(TOP_BACK_END) flow/platform.tcl -- $(TOOL_VERSIONS)
$(TOP_ROUTED_VIEWS) $(call CORNER_SPEFS,$(BUILD)/psc_top) &: $(BUILD)/psc_top/views_final.sig
	for corner in SS FF TT; do \
		CORNER=$$corner $(call layout,psc_top,views_final_$$corner,flow/views_final.tcl); \
	done

.PHONY: cts-top groute-top route-top final-top gds-top views-final-top backend-top flat-timing bumps-top
cts-top: $(BUILD)/psc_top/cts.odb
groute-top: $(BUILD)/psc_top/groute.odb
route-top: $(BUILD)/psc_top/route.odb
final-top: $(BUILD)/psc_top/final.odb
gds-top: $(BUILD)/psc_top/final.gds
views-final-top: $(TOP_ROUTED_VIEWS)
backend-top: gds-top

# the supply feed points of sign-off's power section, from the routed top's M9 straps
bumps-top: $(BUILD)/psc_top/final.odb
	$(PYTHON_EXE) flow/bumps_top.py --def $(BUILD)/psc_top/final.def > signoff/psc_top_bumps.toml

# flat timing across the hierarchy on both levels' routed netlists and parasitics; every mode
# runs, and the target fails at the end if one of them failed
# $(1) build tree with psc_port/ and psc_top/, $(2) core period in ps
flat_timing = failed=0; \
	for mode in func shift; do \
		log=$(1)/psc_top/flat_timing_$$mode.log; \
		MODE=$$mode TREE=$(1) CORE_PERIOD=$(2) sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 \
			|| { tail -5 $$log; failed=1; }; \
		grep '^flat timing' $$log || failed=1; \
	done; \
	test $$failed -eq 0
flat-timing: $(BUILD)/psc_top/final.odb $(BUILD)/psc_port/final.odb
	@$(call with_slots,1,$(call flat_timing,$(BUILD),1298.7))
