# functional ECO to the fix revision: the patches under eco/ applied to a copy of the RTL and
# testbench, the copy synthesized, and the cones that changed copied into the final revision's
# routed partition; the top keeps the final revision's layout and takes the fixed partition
FIX := $(BUILD)/fix
FIX_SOURCE := $(FIX)/src
FIX_PATCHES := $(sort $(wildcard eco/*.patch))
FIX_VIEWS := $(FIX)/psc_port/views_final
FIX_ROUTED_VIEWS := $(FIX_VIEWS)/psc_port.lef $(FIX_VIEWS)/psc_port_slow.lib $(FIX_VIEWS)/psc_port_fast.lib $(FIX_VIEWS)/psc_port_typical.lib
FIX_LEFS := $(PLATFORM)/lef/*.lef

.PHONY: fix-source fix-inputs fix-port fix-top fix fix-designs signoff-fix signoff-fix-port signoff-fix-top checks-fix flat-timing-fix \
	check-macro-power-fix check-fix-removed

$(FIX)/psc_port $(FIX)/psc_top:
	mkdir -p $@

# the patched copy of the sources; sign-off's fix configurations read their RTL and bench from it
$(FIX)/src.sig: FORCE
	@mkdir -p $(FIX)
	$(SIGN) $(shell find rtl tb sim -type f | sort) $(FIX_PATCHES)
$(FIX_SOURCE)/.applied: $(FIX)/src.sig
	rm -rf $(FIX_SOURCE)
	mkdir -p $(FIX_SOURCE)
	cp -r rtl tb sim $(FIX_SOURCE)/
	for patch in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_SOURCE) < $$patch || exit 1; done
	touch $@
fix-source: $(FIX_SOURCE)/.applied
fix-inputs: fix-source fix-designs

# the fix revision's design descriptions follow the frozen ones, with the patched copy's files
designs/%_fix.json: designs/%.json scripts/eco_design.py
	python3 scripts/eco_design.py $< $@ --period-ns 1.25 --copy $(FIX_SOURCE)
fix-designs: designs/psc_port_fix.json designs/psc_top_fix.json

# synthesis of the patched partition, with the frozen revision's script and constraints
FIX_RTL := $(addprefix $(FIX_SOURCE)/,$(psc_port_RTL))
$(FIX)/psc_port/synth.sig: $(FIX_SOURCE)/.applied FORCE | $(FIX)/psc_port
	$(SIGN) $(FIX_RTL) tools/synth.tcl flow/platform.tcl flow/psc_port.sdc -- $(TOOL_VERSIONS)
$(FIX)/psc_port/synth.v: $(FIX)/psc_port/synth.sig
	rm -rf $(FIX)/psc_port/stages
	$(call synthesize_in,psc_port,$(FIX_RTL),,$(FIX)/psc_port)

# the top's RTL from the patched copy too, with the partition as a black box
FIX_TOP_RTL := $(addprefix $(FIX_SOURCE)/,$(psc_top_RTL))
$(FIX)/psc_top/synth.sig: $(FIX_SOURCE)/.applied FORCE | $(FIX)/psc_top
	$(SIGN) $(FIX_TOP_RTL) tools/synth.tcl flow/platform.tcl flow/psc_top.sdc -- $(TOOL_VERSIONS) $(psc_top_BLACKBOX)
$(FIX)/psc_top/synth.v: $(FIX)/psc_top/synth.sig
	rm -rf $(FIX)/psc_top/stages
	$(call synthesize_in,psc_top,$(FIX_TOP_RTL),$(psc_top_BLACKBOX),$(FIX)/psc_top)

# the compare points at which the patched RTL differs from the frozen one, from the two synthesized
# netlists, and the patch of the routed partition: the new cones and the old cells that they free
$(FIX)/psc_port/points.json: $(BUILD)/psc_port/synth.v $(FIX)/psc_port/synth.v tools/eqcheck_points
	$(call netlist_differences,$(BUILD)/psc_port/synth.v,$(FIX)/psc_port/synth.v,$(FIX)/psc_port/points)
$(FIX)/psc_port/patch.tcl: $(FIX)/psc_port/points.json $(ECO)/psc_port/final.odb flow/fix_cones.py
	python3 flow/fix_cones.py --old $(ECO)/psc_port/final.v --new $(FIX)/psc_port/synth.v --points $< \
		--lef $(FIX_LEFS) --tcl $@ --removed $(FIX)/psc_port/removed.txt

# the removed cells, which sign-off's frozen check lets go, are committed with the configuration
check-fix-removed: $(FIX)/psc_port/patch.tcl
	python3 scripts/fix_removed.py $(FIX)/psc_port/removed.txt signoff/psc_port_fix.removed.toml --check

$(FIX)/psc_port/route.sig: $(FIX)/psc_port/patch.tcl FORCE
	$(SIGN) $(ECO)/psc_port/final.odb $< flow/fix.tcl $(BACK_END) $(COMMON) -- $(TOOL_VERSIONS) $(THREADS) $(ECO_PERIOD)
$(FIX)/psc_port/route.odb: $(FIX)/psc_port/route.sig
	FINAL=$(ECO)/psc_port PATCH=$(FIX)/psc_port/patch.tcl CORE_PERIOD=$(ECO_PERIOD) \
		$(call layout_in,psc_port,fix,flow/fix.tcl,$(FIX)/psc_port)

$(FIX)/psc_port/final.sig: $(FIX)/psc_port/route.odb FORCE
	$(SIGN) $< flow/final.tcl $(BACK_END) $(COMMON) -- $(TOOL_VERSIONS) $(THREADS) $(ECO_PERIOD)
$(FIX)/psc_port/final.odb: $(FIX)/psc_port/final.sig
	CORE_PERIOD=$(ECO_PERIOD) $(call layout_in,psc_port,final,flow/final.tcl,$(FIX)/psc_port)

$(FIX)/psc_port/gds.sig: $(FIX)/psc_port/final.odb FORCE
	$(SIGN) $(FIX)/psc_port/final.def flow/gds.py -- $(GDS_LEFS) $(GDS_CELLS)
$(FIX)/psc_port/final.gds: $(FIX)/psc_port/gds.sig
	$(PYTHON_EXE) flow/gds.py --def $(FIX)/psc_port/final.def --top psc_port --platform $(PLATFORM) \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $@ > $(FIX)/psc_port/gds.log 2>&1 \
		|| { tail -20 $(FIX)/psc_port/gds.log; exit 1; }

$(FIX)/psc_port/views_final.sig: $(FIX)/psc_port/final.odb FORCE
	$(SIGN) $< flow/views_final.tcl $(BACK_END) flow/platform.tcl -- $(TOOL_VERSIONS) $(ECO_PERIOD)
$(FIX_ROUTED_VIEWS) $(call CORNER_SPEFS,$(FIX)/psc_port) &: $(FIX)/psc_port/views_final.sig
	for corner in SS FF TT; do \
		CORNER=$$corner CORE_PERIOD=$(ECO_PERIOD) $(call layout_in,psc_port,views_final_$$corner,flow/views_final.tcl,$(FIX)/psc_port); \
	done

fix-port: $(FIX)/psc_port/final.gds $(FIX_ROUTED_VIEWS) check-fix-removed

# the top keeps the final revision's routed layout; its GDS is merged again with the fixed partition,
# and its views are written again with the fixed partition's timing views
FIX_TOP_FILES := final.odb final.def final.v final.spef final.sdc
$(FIX)/psc_top/layout.sig: $(ECO)/psc_top/final.odb FORCE | $(FIX)/psc_top
	$(SIGN) $(addprefix $(ECO)/psc_top/,$(FIX_TOP_FILES))
$(addprefix $(FIX)/psc_top/,$(FIX_TOP_FILES)) &: $(FIX)/psc_top/layout.sig
	cp $(addprefix $(ECO)/psc_top/,$(FIX_TOP_FILES)) $(FIX)/psc_top/

FIX_TOP_GDS_LEFS := $(GDS_LEFS) $(word 1,$(FIX_ROUTED_VIEWS))
$(FIX)/psc_top/gds.sig: $(FIX)/psc_top/final.def $(FIX)/psc_port/final.gds FORCE
	$(SIGN) $(FIX)/psc_top/final.def $(FIX)/psc_port/final.gds flow/gds_top.py -- $(FIX_TOP_GDS_LEFS) $(GDS_CELLS)
$(FIX)/psc_top/final.gds: $(FIX)/psc_top/gds.sig
	$(PYTHON_EXE) flow/gds_top.py --def $(FIX)/psc_top/final.def --top psc_top --platform $(PLATFORM) \
		--lef $(FIX_TOP_GDS_LEFS) --gds $(GDS_CELLS) --block psc_port=$(FIX)/psc_port/final.gds \
		--allow-empty 'fakeram.*' --out $@ > $(FIX)/psc_top/gds.log 2>&1 \
		|| { tail -20 $(FIX)/psc_top/gds.log; exit 1; }

FIX_TOP_BACK_END := flow/load_corners.tcl flow/load_top.tcl flow/psc_top.sdc $(FIX_ROUTED_VIEWS) tools/tools.mk $(TOP_LAYOUT_HOOK)
FIX_TOP_VIEWS := $(FIX)/psc_top/views_final
FIX_TOP_ROUTED_VIEWS := $(FIX_TOP_VIEWS)/psc_top.lef $(FIX_TOP_VIEWS)/psc_top_slow.lib $(FIX_TOP_VIEWS)/psc_top_fast.lib \
	$(FIX_TOP_VIEWS)/psc_top_typical.lib
$(FIX)/psc_top/views_final.sig: $(FIX)/psc_top/final.odb FORCE
	$(SIGN) $< flow/views_final.tcl $(FIX_TOP_BACK_END) flow/platform.tcl -- $(TOOL_VERSIONS) $(ECO_PERIOD)
$(FIX_TOP_ROUTED_VIEWS) $(call CORNER_SPEFS,$(FIX)/psc_top) &: $(FIX)/psc_top/views_final.sig
	for corner in SS FF TT; do \
		CORNER=$$corner CORE_PERIOD=$(ECO_PERIOD) PARTITION_VIEWS_FINAL=$(FIX_VIEWS) \
			$(call layout_in,psc_top,views_final_$$corner,flow/views_final.tcl,$(FIX)/psc_top); \
	done

fix-top: $(FIX)/psc_top/final.gds $(FIX_TOP_ROUTED_VIEWS) $(FIX)/psc_top/synth.v
fix: fix-port fix-top

# sign-off of the fix revision as a chain: the partition first, since the top reads its run, then
# the own checks and flat timing on the fix revision's layouts
SIGNOFF_FIX_STEPS := fix signoff-fix-port signoff-fix-top checks-fix flat-timing-fix
signoff-fix-port: fix-port fix-designs fix-source
	signoff run signoff/psc_port_fix.toml -D tree=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
signoff-fix-top: fix-top fix-designs fix-source
	power=0; $(call macro_power,signoff/psc_top_fix.toml,psc_port_fix) || power=1; \
	signoff run signoff/psc_top_fix.toml -D tree=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) && test $$power -eq 0
check-macro-power-fix:
	$(call macro_power,signoff/psc_top_fix.toml,psc_port_fix)
checks-fix: fix
	$(MAKE) --no-print-directory check-vt check-utilization check-channels check-clock-balance check-scan \
		CHECK_TREE=$(FIX) CHECKS=$(FIX)/checks
flat-timing-fix: fix
	@$(call flat_timing,$(FIX),$(ECO_PERIOD))
signoff-fix: backend-port backend-top
	+@$(call signoff_chain,fix,$(SIGNOFF_FIX_STEPS))

# the fix revision's design and bench checks, on the patched copy, as CI runs them
signoff-bench-fix-port: fix-source fix-designs
	signoff run signoff/psc_port_fix.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_front/psc_port_fix
signoff-bench-fix-top: fix-source fix-designs
	signoff run signoff/psc_top_fix.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_front/psc_top_fix

# writes the list of removed cells that the configuration includes, after a change of the patch
fix-removed: $(FIX)/psc_port/patch.tcl
	python3 scripts/fix_removed.py $(FIX)/psc_port/removed.txt signoff/psc_port_fix.removed.toml
