# functional ECO to the fix revision, in rounds on the final revision's routed partition: each round
# applies its patches under eco/ to a copy of the RTL and testbench, synthesizes the copy, and copies
# the cones that changed since the round before into the layout that round started from; the top
# keeps the final revision's layout and takes the fixed partition
FIX := $(BUILD)/fix
FIX_PATCHES := $(sort $(wildcard eco/*.patch))
FIX_VIEWS := $(FIX)/psc_port/views_final
FIX_ROUTED_VIEWS := $(FIX_VIEWS)/psc_port.lef $(FIX_VIEWS)/psc_port_slow.lib $(FIX_VIEWS)/psc_port_fast.lib $(FIX_VIEWS)/psc_port_typical.lib
FIX_LEFS := $(PLATFORM)/lef/*.lef

# rounds 1 and 2 are the fix revisions of releases 1.1 and 1.2, so their patches are named here and
# a later patch never changes them; round 3 takes every patch and ends in the folders that sign-off
# reads
FIX_ROUND1_PATCHES := $(addprefix eco/,01-timer-test.patch 02-timer-fix.patch 03-bench-speed.patch 04-link-test.patch)
FIX_ROUND2_PATCHES := $(FIX_ROUND1_PATCHES) $(addprefix eco/,05-ops-test.patch 06-ops-fix.patch)
FIX_ROUND1 := $(FIX)/round1
FIX_ROUND1_SOURCE := $(FIX_ROUND1)/src
FIX_ROUND2 := $(FIX)/round2
FIX_ROUND2_SOURCE := $(FIX_ROUND2)/src
FIX_SOURCE := $(FIX)/src

.PHONY: fix-source fix-inputs fix-round1 fix-port fix-top fix fix-designs signoff-fix signoff-fix-port signoff-fix-top checks-fix \
	flat-timing-fix check-macro-power-fix check-fix-removed check-fix-removed-case check-fix-area check-fix-area-case \
	check-fix-name-stop check-fix-round1 check-fix-round2 checks-fix-case checks-fix-ingress

$(FIX)/psc_port $(FIX)/psc_top $(FIX_ROUND1)/psc_port $(FIX_ROUND2)/psc_port:
	mkdir -p $@

# a patched copy of the sources; sign-off's fix configurations read their RTL and bench from the
# copy with every patch
# $(1) folder of the stamp, $(2) copy, $(3) patches
define fix_source
$(1)/src.sig: FORCE
	@mkdir -p $(1)
	$$(SIGN) $$(shell find rtl tb sim -type f | sort) $(3)
$(2)/.applied: $(1)/src.sig
	rm -rf $(2)
	mkdir -p $(2)
	cp -r rtl tb sim $(2)/
	for patch in $(3); do patch -s -p1 -d $(2) < $$$$patch || exit 1; done
	touch $$@
endef
$(eval $(call fix_source,$(FIX_ROUND1),$(FIX_ROUND1_SOURCE),$(FIX_ROUND1_PATCHES)))
$(eval $(call fix_source,$(FIX_ROUND2),$(FIX_ROUND2_SOURCE),$(FIX_ROUND2_PATCHES)))
$(eval $(call fix_source,$(FIX),$(FIX_SOURCE),$(FIX_PATCHES)))
fix-source: $(FIX_SOURCE)/.applied
fix-inputs: fix-source fix-designs

# the fix revision's design descriptions follow the frozen ones, with the patched copy's files
designs/%_fix.json: designs/%.json scripts/eco_design.py
	python3 scripts/eco_design.py $< $@ --period-ns 1.25 --copy $(FIX_SOURCE)
fix-designs: designs/psc_port_fix.json designs/psc_top_fix.json

# one round of the partition: synthesis of its copy with the frozen revision's script and
# constraints, the compare points at which it differs from the synthesis before it, and the patch
# of the routed partition that the round starts from (the new cones, named with the round's prefix,
# and the old cells that only they fed), applied with every cell of that layout locked (with a
# generator of its own, $(6), also through the repair)
# $(1) round folder, $(2) patched copy, $(3) synthesis before the round, $(4) layout folder at the
# start, $(5) name prefix, $(6) a patch generator other than fix_cones.py
define fix_round
$(1)/psc_port/synth.sig: $(2)/.applied FORCE | $(1)/psc_port
	$$(SIGN) $$(addprefix $(2)/,$$(psc_port_RTL)) tools/synth.tcl flow/platform.tcl flow/psc_port.sdc -- $$(TOOL_VERSIONS)
$(1)/psc_port/synth.v: $(1)/psc_port/synth.sig
	rm -rf $(1)/psc_port/stages
	$$(call synthesize_in,psc_port,$$(addprefix $(2)/,$$(psc_port_RTL)),,$(1)/psc_port)

$(1)/psc_port/paired.v: $(3) $(1)/psc_port/synth.v flow/fix_paired.py
	python3 flow/fix_paired.py --old $(3) --new $(1)/psc_port/synth.v --lef $$(FIX_LEFS) --out $$@ \
		--list $(1)/psc_port/unpaired.txt
$(1)/psc_port/points.json: $(1)/psc_port/paired.v tools/eqcheck_points
	$$(call netlist_differences,$(1)/psc_port/paired.v,$(1)/psc_port/synth.v,$(1)/psc_port/points)
$(1)/psc_port/patch.tcl: $(1)/psc_port/points.json $(4)/final.odb flow/fix_cones.py $(6)
	python3 $(or $(6),flow/fix_cones.py) --old $(4)/final.v --new $(1)/psc_port/synth.v --points $$< \
		--lef $$(FIX_LEFS) $$(if $(6),--lib $$(FIX_FUNCTION_LIBS) --jobs $$(THREADS)) \
		--prefix $(5) --tcl $$@ --removed $(1)/psc_port/removed.txt

$(1)/psc_port/route.sig: $(1)/psc_port/patch.tcl FORCE
	$$(SIGN) $(4)/final.odb $$< flow/fix.tcl $$(BACK_END) $$(COMMON) -- $$(TOOL_VERSIONS) $$(THREADS) $$(ECO_PERIOD) $(if $(6),lock)
$(1)/psc_port/route.odb: $(1)/psc_port/route.sig
	FINAL=$(4) PATCH=$(1)/psc_port/patch.tcl CORE_PERIOD=$$(ECO_PERIOD) $(if $(6),LOCK_THROUGH_REPAIR=1) \
		$$(call layout_in,psc_port,fix,flow/fix.tcl,$(1)/psc_port)

$(1)/psc_port/final.sig: $(1)/psc_port/route.odb FORCE
	$$(SIGN) $$< flow/final.tcl $$(BACK_END) $$(COMMON) -- $$(TOOL_VERSIONS) $$(THREADS) $$(ECO_PERIOD)
$(1)/psc_port/final.odb: $(1)/psc_port/final.sig
	CORE_PERIOD=$$(ECO_PERIOD) $$(call layout_in,psc_port,final,flow/final.tcl,$(1)/psc_port)
endef

# round 1: the timer's arming order, on the final revision's layout
$(eval $(call fix_round,$(FIX_ROUND1),$(FIX_ROUND1_SOURCE),$(BUILD)/psc_port/synth.v,$(ECO)/psc_port,fix_))
fix-round1: $(FIX_ROUND1)/psc_port/final.odb

# round 1 is release 1.1's layout and round 2 release 1.2's; RELEASE_FIX names that release's routed
# partition
RELEASE_FIX ?=
# $(1) round folder, $(2) target
define check_release_round
$(2): $(1)/psc_port/final.odb
	@test -n "$$(RELEASE_FIX)" || { echo "$(2): RELEASE_FIX names no release layout"; exit 1; }
	$$(PYTHON) scripts/check_unchanged.py $$(RELEASE_FIX)/final.def $(1)/psc_port/final.def \
		$$(RELEASE_FIX)/final.v $(1)/psc_port/final.v
endef
$(eval $(call check_release_round,$(FIX_ROUND1),check-fix-round1))
$(eval $(call check_release_round,$(FIX_ROUND2),check-fix-round2))

# round 2: the operation queue's room, on round 1's layout
$(eval $(call fix_round,$(FIX_ROUND2),$(FIX_ROUND2_SOURCE),$(FIX_ROUND1)/psc_port/synth.v,$(FIX_ROUND1)/psc_port,fix2_))
fix-round2: $(FIX_ROUND2)/psc_port/final.odb

# round 3: the later patches, on round 2's layout
$(eval $(call fix_round,$(FIX),$(FIX_SOURCE),$(FIX_ROUND2)/psc_port/synth.v,$(FIX_ROUND2)/psc_port,fix3_))

# an attempt at a round 4 for the egress gap, outside the fix revision, make fix and CI: the
# patches under eco/round4 on round 3's layout, with a generator that drives layout nets anew
# (flow/fix_rewire.py), which proves each patch by the solver before it takes it
FIX_ROUND4 := $(FIX)/round4
FIX_ROUND4_SOURCE := $(FIX_ROUND4)/src
FIX_ROUND4_PATCHES := $(FIX_PATCHES) $(sort $(wildcard eco/round4/*.patch))
FIX_FUNCTION_LIBS = $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)
$(FIX_ROUND4)/psc_port:
	mkdir -p $@
$(eval $(call fix_source,$(FIX_ROUND4),$(FIX_ROUND4_SOURCE),$(FIX_ROUND4_PATCHES)))
$(eval $(call fix_round,$(FIX_ROUND4),$(FIX_ROUND4_SOURCE),$(FIX)/psc_port/synth.v,$(FIX)/psc_port,fix4_,flow/fix_rewire.py))

# before the layout run, the patch applied to round 3's netlist is proved at every compare point it
# reaches against round 4's synthesis by the solver, and against round 4's RTL by the equivalence
# check; the layout run waits for both
FIX_ROUND4_RTL := $(addprefix $(FIX_ROUND4_SOURCE)/,$(psc_port_RTL))
$(FIX_ROUND4)/psc_port/patched.v: $(FIX_ROUND4)/psc_port/patch.tcl $(FIX)/psc_port/final.odb flow/fix_netlist.tcl
	FINAL=$(FIX)/psc_port PATCH=$< NETLIST=$@ \
		$(call layout_in,psc_port,fix_netlist,flow/fix_netlist.tcl,$(FIX_ROUND4)/psc_port)
$(FIX_ROUND4)/psc_port/proved: $(FIX_ROUND4)/psc_port/patched.v flow/fix_prove.py flow/fix_rewire.py
	rm -f $@
	python3 flow/fix_prove.py --start $(FIX)/psc_port/final.v --patched $< --new $(FIX_ROUND4)/psc_port/synth.v \
		--points $(FIX_ROUND4)/psc_port/points.json --lef $(FIX_LEFS) --lib $(FIX_FUNCTION_LIBS) --jobs $(THREADS) \
		--states $(FIX_ROUND4)/psc_port/prove_states.json
	$(call equivalence_in,psc_port,$<,$(FIX_ROUND4)/psc_port/patched_equiv,$(FIX_ROUND4_RTL),)
	touch $@
$(FIX_ROUND4)/psc_port/area.txt: $(FIX_ROUND4)/psc_port/patch.tcl $(FIX)/psc_port/final.odb scripts/check_fix_area.py
	$(PYTHON) scripts/check_fix_area.py --layout $(FIX)/psc_port/final.def --patch $< \
		--frozen $(BUILD)/psc_port/final.def > $@ || { cat $@; exit 1; }
	@cat $@
$(FIX_ROUND4)/psc_port/route.odb: | $(FIX_ROUND4)/psc_port/proved $(FIX_ROUND4)/psc_port/area.txt
# the proof's bad cases: round 3's netlist without the patch, and the generator held to its first
# patch, the one that record 44 routed, which its own proof must refute
FIX_PROVE_INPUTS = --new $(FIX_ROUND4)/psc_port/synth.v --points $(FIX_ROUND4)/psc_port/points.json --lef $(FIX_LEFS) \
	--lib $(FIX_FUNCTION_LIBS) --jobs $(THREADS)
check-fix-prove-case: $(FIX_ROUND4)/psc_port/patch.tcl
	@mkdir -p $(FIX_ROUND4)/cases
	@$(call expect_failure,$(FIX_ROUND4)/cases/prove.log,python3 flow/fix_prove.py --start $(FIX)/psc_port/final.v \
		--patched $(FIX)/psc_port/final.v $(FIX_PROVE_INPUTS) --states $(FIX_ROUND4)/cases/states.json,fix_prove: FAIL)
	@$(call expect_failure,$(FIX_ROUND4)/cases/rewire.log,python3 flow/fix_rewire.py --old $(FIX)/psc_port/final.v \
		$(FIX_PROVE_INPUTS) --prefix fix4_ --proof-rounds 1 --tcl $(FIX_ROUND4)/cases/patch.tcl \
		--removed $(FIX_ROUND4)/cases/removed.txt,no patch was proved in 1 rounds)
.PHONY: fix-round4-attempt fix-round4-proof check-fix-prove-case
fix-round4-proof: $(FIX_ROUND4)/psc_port/proved
fix-round4-attempt: $(FIX_ROUND4)/psc_port/final.odb

# the top's RTL from the copy with every patch, with the partition as a black box
FIX_TOP_RTL := $(addprefix $(FIX_SOURCE)/,$(psc_top_RTL))
$(FIX)/psc_top/synth.sig: $(FIX_SOURCE)/.applied FORCE | $(FIX)/psc_top
	$(SIGN) $(FIX_TOP_RTL) tools/synth.tcl flow/platform.tcl flow/psc_top.sdc -- $(TOOL_VERSIONS) $(psc_top_BLACKBOX)
$(FIX)/psc_top/synth.v: $(FIX)/psc_top/synth.sig
	rm -rf $(FIX)/psc_top/stages
	$(call synthesize_in,psc_top,$(FIX_TOP_RTL),$(psc_top_BLACKBOX),$(FIX)/psc_top)

# the area that a round adds must keep the routed partition inside the utilization check's band,
# and the cells added in every round inside the change goal, before its layout run starts
FIX_AREA_LIMIT_PCT ?=
fix_area = $(PYTHON) scripts/check_fix_area.py --layout $(FIX_ROUND2)/psc_port/final.def --patch $(FIX)/psc_port/patch.tcl \
	--frozen $(BUILD)/psc_port/final.def $(if $(1),--limit-pct $(1)) $(if $(2),--change-goal-pct $(2))
$(FIX)/psc_port/area.txt: $(FIX)/psc_port/patch.tcl $(FIX_ROUND2)/psc_port/final.odb scripts/check_fix_area.py
	$(call fix_area,$(FIX_AREA_LIMIT_PCT)) > $@ || { cat $@; exit 1; }
	@cat $@
$(FIX)/psc_port/route.odb: | $(FIX)/psc_port/area.txt
check-fix-area: $(FIX)/psc_port/area.txt

# a limit under the partition's present utilization, and a change goal under round 1's share,
# which any round must fail
check-fix-area-case: $(FIX)/psc_port/patch.tcl $(FIX_ROUND2)/psc_port/final.odb
	@mkdir -p $(FIX)/cases
	@$(call expect_failure,$(FIX)/cases/area.log,$(call fix_area,56.0),over the room)
	@$(call expect_failure,$(FIX)/cases/change.log,$(call fix_area,,1.0),over the change goal)

# the A0 cells that any round removed, which sign-off's frozen check lets go, are committed with
# the configuration; a later round's removal of a cell that an earlier round added is no A0 cell
# and is not listed
FIX_REMOVED := $(FIX_ROUND1)/psc_port/removed.txt $(FIX_ROUND2)/psc_port/removed.txt $(FIX)/psc_port/removed.txt
FIX_PATCHES_TCL := $(FIX_ROUND1)/psc_port/patch.tcl $(FIX_ROUND2)/psc_port/patch.tcl $(FIX)/psc_port/patch.tcl
fix_removed = $(PYTHON) scripts/fix_removed.py --frozen $(BUILD)/psc_port/final.def $(FIX_REMOVED) --toml $(1)
check-fix-removed: $(FIX_PATCHES_TCL)
	$(call fix_removed,signoff/psc_port_fix.removed.toml) --check

# round 1's list alone
check-fix-removed-case: $(FIX_PATCHES_TCL)
	@mkdir -p $(FIX)/cases
	@$(call expect_failure,$(FIX)/cases/removed.log,$(call fix_removed,tests/cases/fix_removed_round1.toml) --check,lacks [1-9])

# a patch whose net takes a name that round 1 gave, on round 1's layout
check-fix-name-stop: $(FIX_ROUND1)/psc_port/final.odb
	@mkdir -p $(FIX)/cases/name_stop
	@$(call expect_failure,$(FIX)/cases/name_stop.log,(FINAL=$(FIX_ROUND1)/psc_port PATCH=tests/cases/fix_name_reused.tcl \
		CORE_PERIOD=$(ECO_PERIOD) $(call layout_in,psc_port,fix,flow/fix.tcl,$(FIX)/cases/name_stop)),cannot create net fix__11341_)

checks-fix-case: check-fix-area-case check-fix-removed-case check-fix-name-stop

# the ingress cases on the fix revision's copy, with the chain's own cell models
checks-fix-ingress: fix-source
	$(MAKE) --no-print-directory -k check-ops-room-fix check-wake-run check-egress-gap check-egress-gap-fix CHECKS=$(FIX)/checks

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

fix-port: $(FIX)/psc_port/final.gds $(FIX_ROUTED_VIEWS) check-fix-removed check-fix-area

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
$(FIX)/psc_top/views_final.sig: $(FIX)/psc_top/final.odb $(FIX_ROUTED_VIEWS) FORCE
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
SIGNOFF_FIX_STEPS := fix signoff-fix-port signoff-fix-top checks-fix checks-fix-case flat-timing-fix checks-fix-ingress
signoff-fix-port: fix-port fix-designs fix-source
	$(call with_slots,1,signoff run signoff/psc_port_fix.toml -D tree=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS))
signoff-fix-top: fix-top fix-designs fix-source
	power=0; $(call macro_power,signoff/psc_top_fix.toml,psc_port_fix) || power=1; \
	$(call top_slots,signoff run signoff/psc_top_fix.toml -D tree=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) && test $$power -eq 0)
check-macro-power-fix:
	$(call macro_power,signoff/psc_top_fix.toml,psc_port_fix)
checks-fix: fix
	$(MAKE) --no-print-directory check-vt check-utilization check-channels check-clock-balance check-scan \
		CHECK_TREE=$(FIX) CHECKS=$(FIX)/checks
flat-timing-fix: fix
	@$(call with_slots,1,$(call flat_timing,$(FIX),$(ECO_PERIOD)))
signoff-fix: backend-port backend-top
	+@$(call signoff_chain,fix,$(SIGNOFF_FIX_STEPS))

# the fix revision's design and bench checks, on the patched copy, as CI runs them
signoff-bench-fix-port: fix-source fix-designs
	signoff run signoff/psc_port_fix.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_front/psc_port_fix
signoff-bench-fix-top: fix-source fix-designs
	signoff run signoff/psc_top_fix.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_front/psc_top_fix

# writes the list of removed cells that the configuration includes, after a change of a round's patch
fix-removed: $(FIX_PATCHES_TCL)
	$(call fix_removed,signoff/psc_port_fix.removed.toml)
