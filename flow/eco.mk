# timing ECO to the final core period: each level's frozen routed layout, changed only where the
# final period needs it, then the same final checks, GDS and views as the frozen layout
ECO := $(BUILD)/eco
ECO_PERIOD := 1250
ECO_VIEWS := $(ECO)/psc_port/views_final
ECO_ROUTED_VIEWS := $(ECO_VIEWS)/psc_port.lef $(ECO_VIEWS)/psc_port_slow.lib $(ECO_VIEWS)/psc_port_fast.lib $(ECO_VIEWS)/psc_port_typical.lib

.PHONY: eco-port eco-top eco eco-designs signoff-eco signoff-eco-port signoff-eco-top flat-timing-eco checks-eco views-eco \
	views-final-eco-top

# the design descriptions of the final revision follow the frozen ones
designs/%_eco.json: designs/%.json scripts/eco_design.py
	python3 scripts/eco_design.py $< $@ --period-ns 1.25
eco-designs: designs/psc_port_eco.json designs/psc_top_eco.json

$(ECO)/psc_port $(ECO)/psc_top:
	mkdir -p $@

# partition
$(ECO)/psc_port/route.sig: $(BUILD)/psc_port/final.odb FORCE | $(ECO)/psc_port
	$(SIGN) $< flow/eco.tcl $(BACK_END) $(COMMON) -- $(TOOL_VERSIONS) $(THREADS) $(ECO_PERIOD)
$(ECO)/psc_port/route.odb: $(ECO)/psc_port/route.sig
	FROZEN=$(BUILD)/psc_port CORE_PERIOD=$(ECO_PERIOD) $(call layout_in,psc_port,eco,flow/eco.tcl,$(ECO)/psc_port)

$(ECO)/psc_port/final.sig: $(ECO)/psc_port/route.odb FORCE
	$(SIGN) $< flow/final.tcl $(BACK_END) $(COMMON) -- $(TOOL_VERSIONS) $(THREADS) $(ECO_PERIOD)
$(ECO)/psc_port/final.odb: $(ECO)/psc_port/final.sig
	CORE_PERIOD=$(ECO_PERIOD) $(call layout_in,psc_port,final,flow/final.tcl,$(ECO)/psc_port)

$(ECO)/psc_port/gds.sig: $(ECO)/psc_port/final.odb FORCE
	$(SIGN) $(ECO)/psc_port/final.def flow/gds.py -- $(GDS_LEFS) $(GDS_CELLS)
$(ECO)/psc_port/final.gds: $(ECO)/psc_port/gds.sig
	$(PYTHON_EXE) flow/gds.py --def $(ECO)/psc_port/final.def --top psc_port --platform $(PLATFORM) \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $@ > $(ECO)/psc_port/gds.log 2>&1 \
		|| { tail -20 $(ECO)/psc_port/gds.log; exit 1; }

$(ECO)/psc_port/views_final.sig: $(ECO)/psc_port/final.odb FORCE
	$(SIGN) $< flow/views_final.tcl $(BACK_END) flow/platform.tcl -- $(TOOL_VERSIONS) $(ECO_PERIOD)
$(ECO_ROUTED_VIEWS) $(call CORNER_SPEFS,$(ECO)/psc_port) &: $(ECO)/psc_port/views_final.sig
	for corner in SS FF TT; do \
		CORNER=$$corner CORE_PERIOD=$(ECO_PERIOD) $(call layout_in,psc_port,views_final_$$corner,flow/views_final.tcl,$(ECO)/psc_port); \
	done

eco-port: $(ECO)/psc_port/final.gds $(ECO_ROUTED_VIEWS)

# top, on the partition's views after its ECO
ECO_TOP_BACK_END := flow/load_corners.tcl flow/load_top.tcl flow/psc_top.sdc $(ECO_ROUTED_VIEWS) tools/tools.mk $(TOP_LAYOUT_HOOK)
$(ECO)/psc_top/route.sig: $(BUILD)/psc_top/final.odb $(ECO_ROUTED_VIEWS) FORCE | $(ECO)/psc_top
	$(SIGN) $< flow/eco.tcl $(ECO_TOP_BACK_END) $(COMMON) -- $(TOOL_VERSIONS) $(THREADS) $(ECO_PERIOD)
$(ECO)/psc_top/route.odb: $(ECO)/psc_top/route.sig
	FROZEN=$(BUILD)/psc_top CORE_PERIOD=$(ECO_PERIOD) PARTITION_VIEWS_FINAL=$(ECO_VIEWS) \
		$(call layout_in,psc_top,eco,flow/eco.tcl,$(ECO)/psc_top)

$(ECO)/psc_top/final.sig: $(ECO)/psc_top/route.odb FORCE
	$(SIGN) $< flow/final_top.tcl $(ECO_TOP_BACK_END) $(COMMON) -- $(TOOL_VERSIONS) $(THREADS) $(ECO_PERIOD)
$(ECO)/psc_top/final.odb: $(ECO)/psc_top/final.sig
	CORE_PERIOD=$(ECO_PERIOD) PARTITION_VIEWS_FINAL=$(ECO_VIEWS) \
		$(call layout_in,psc_top,final,flow/final_top.tcl,$(ECO)/psc_top)

ECO_TOP_GDS_LEFS := $(GDS_LEFS) $(word 1,$(ECO_ROUTED_VIEWS))
$(ECO)/psc_top/gds.sig: $(ECO)/psc_top/final.odb $(ECO)/psc_port/final.gds FORCE
	$(SIGN) $(ECO)/psc_top/final.def $(ECO)/psc_port/final.gds flow/gds_top.py -- $(ECO_TOP_GDS_LEFS) $(GDS_CELLS)
$(ECO)/psc_top/final.gds: $(ECO)/psc_top/gds.sig
	$(PYTHON_EXE) flow/gds_top.py --def $(ECO)/psc_top/final.def --top psc_top --platform $(PLATFORM) \
		--lef $(ECO_TOP_GDS_LEFS) --gds $(GDS_CELLS) --block psc_port=$(ECO)/psc_port/final.gds \
		--allow-empty 'fakeram.*' --out $@ > $(ECO)/psc_top/gds.log 2>&1 \
		|| { tail -20 $(ECO)/psc_top/gds.log; exit 1; }

ECO_TOP_VIEWS := $(ECO)/psc_top/views_final
ECO_TOP_ROUTED_VIEWS := $(ECO_TOP_VIEWS)/psc_top.lef $(ECO_TOP_VIEWS)/psc_top_slow.lib $(ECO_TOP_VIEWS)/psc_top_fast.lib \
	$(ECO_TOP_VIEWS)/psc_top_typical.lib
$(ECO)/psc_top/views_final.sig: $(ECO)/psc_top/final.odb FORCE
	$(SIGN) $< flow/views_final.tcl $(ECO_TOP_BACK_END) flow/platform.tcl -- $(TOOL_VERSIONS) $(ECO_PERIOD)
$(ECO_TOP_ROUTED_VIEWS) $(call CORNER_SPEFS,$(ECO)/psc_top) &: $(ECO)/psc_top/views_final.sig
	for corner in SS FF TT; do \
		CORNER=$$corner CORE_PERIOD=$(ECO_PERIOD) PARTITION_VIEWS_FINAL=$(ECO_VIEWS) \
			$(call layout_in,psc_top,views_final_$$corner,flow/views_final.tcl,$(ECO)/psc_top); \
	done
views-final-eco-top: $(ECO_TOP_ROUTED_VIEWS)

eco-top: $(ECO)/psc_top/final.gds
eco: eco-port eco-top

# sign-off of the final revision as a chain from the ECO on: the partition first, since the top reads
# its run, then the project's own checks and flat timing on the ECO's layouts
SIGNOFF_ECO_STEPS := eco signoff-eco-port signoff-eco-top checks-eco flat-timing-eco
signoff-eco-port: eco-port eco-designs
	$(call with_slots,1,signoff run signoff/psc_port_eco.toml -D tree=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS))
signoff-eco-top: eco-top eco-designs
	power=0; $(call macro_power,signoff/psc_top_eco.toml,psc_port_eco) || power=1; \
	$(call top_slots,signoff run signoff/psc_top_eco.toml -D tree=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) && test $$power -eq 0)
# the own checks that the layout feeds; the four-state reset reads only the RTL and the synthesized netlist
checks-eco: eco
	$(MAKE) --no-print-directory check-vt check-utilization check-channels check-clock-balance check-scan check-eco-unchanged \
		CHECK_TREE=$(ECO) CHECKS=$(ECO)/checks
flat-timing-eco: eco
	@$(call with_slots,1,$(call flat_timing,$(ECO),$(ECO_PERIOD)))
signoff-eco: backend-port backend-top
	+@$(call signoff_chain,final,$(SIGNOFF_ECO_STEPS))
