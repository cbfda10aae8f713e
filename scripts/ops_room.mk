# the ready of the ingress under pairs of 72-byte frames on port 3, one of each pair held for a
# dozing ONU, which Interface allows to fall only for frames shorter than 64 bytes; the case is
# a test added to a copy of the bench of OPS_TREE, by default the released tree of the frozen and
# final revisions, where it fails as their erratum, and check-ops-room-fix runs it on the fix
# revision's patched copy
OPS_TREE ?= .
OPS_ROOM ?= $(BUILD)/ops_room

.PHONY: check-ops-room check-ops-room-good check-ops-room-fix check-wake-run check-wake-run-stored \
	check-wake-run-good check-wake-run-stored-good check-egress-gap check-egress-gap-fix \
	check-egress-gap-128 check-egress-gap-128-case

# $(1) folder, $(2) tree, $(3) test of the patched bench, $(4) the patch that adds it
ops_room_run = rm -rf $(1) && mkdir -p $(1)/tb && cp $(2)/tb/psc_tb.sv $(1)/tb/ && \
	patch -s -p1 -d $(1) < $(or $(4),tests/ops_room/ops_room.patch) && \
	$(call simulate,$(1)/sim.log,psc_tb,$(CHECKS)/cells.v $(wildcard $(2)/sim/sram/*.v) \
	$(filter-out %/tb/psc_tb.sv,$(call link_files,$(2))) $(1)/tb/psc_tb.sv +test=$(3) +seed=3)

# a run passes with the bench's pass and no fall of the ready; a run without a verdict fails
ops_room_judge = status=$$?; grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log || echo "$@: no verdict in $(1)/sim.log"; \
	grep -m 1 '^ERROR.*tm_ready low' $(1)/sim.log; grep '^wake_run:' $(1)/sim.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(1)/sim.log && ! grep -q 'tm_ready low' $(1)/sim.log

check-ops-room: $(CHECKS)/cells.v
	@$(call ops_room_run,$(OPS_ROOM),$(OPS_TREE),ops_room); $(call ops_room_judge,$(OPS_ROOM))

# the same sequence without the held frames
check-ops-room-good: $(CHECKS)/cells.v
	@$(call ops_room_run,$(OPS_ROOM)_good,$(OPS_TREE),ops_room_awake); $(call ops_room_judge,$(OPS_ROOM)_good)

check-ops-room-fix: $(CHECKS)/cells.v fix-source
	@$(call ops_room_run,$(OPS_ROOM)_fix,$(FIX_SOURCE),ops_room); $(call ops_room_judge,$(OPS_ROOM)_fix)

# runs of wakes whose chains go back to the queue table, under 64-byte frames at one word a cycle
# on the same port: sixteen wakes, and 32 wakes behind a stored backlog of awake frames, each with
# the stream held for dozing ONUs (which fails in every revision) and with the xoff kept, so that
# only the frames in flight at the xoff are held; WAKE_TREE is the tree simulated, by default the
# fix revision's copy, and . the released RTL of the frozen and final revisions
WAKE_TREE ?= $(FIX_SOURCE)
wake_run_case = $(call ops_room_run,$(OPS_ROOM)_$(1),$(WAKE_TREE),$(1),tests/wake_run/wake_run.patch); \
	$(call ops_room_judge,$(OPS_ROOM)_$(1))

check-wake-run: $(CHECKS)/cells.v fix-source
	@$(call wake_run_case,wake_run)

check-wake-run-stored: $(CHECKS)/cells.v fix-source
	@$(call wake_run_case,wake_run_stored)

check-wake-run-good: $(CHECKS)/cells.v fix-source
	@$(call wake_run_case,wake_run_good)

check-wake-run-stored-good: $(CHECKS)/cells.v fix-source
	@$(call wake_run_case,wake_run_stored_good)

# the egress under a backlog that drains on port 2 while frames keep arriving, in the rate run with
# the bench patches that count idle cycles of the egress while a word could leave, for four inputs:
# awake frames of 8 to 40 words alone, held frames for a dozing ONU beside a backlog of one awake
# ONU, woken chains draining under arriving awake and held frames, and pairs of an awake frame and
# a held frame that starts a chain beside a backlog of one awake ONU. check-egress-gap runs them on
# the fix revision's copy, where the egress idles; check-egress-gap-fix on the copy of the round 4
# attempt and check-egress-gap-128 on the derivative's, whose RTL and bench hold the mend and the
# inputs; check-egress-gap-128-case on the derivative without its patch of the due reads
GAP_TREE ?= $(FIX_SOURCE)
GAP_PATCHES := eco/round4/09-egress-gap-test.patch eco/round4/11-egress-held-test.patch \
	eco/round4/13-egress-pairs-test.patch
GAP_INPUTS := awake held_alone woken_chains chain_pairs
# $(1) folder, $(2) tree, $(3) the bench patches, or none where the tree's bench has them, $(4) input
egress_gap_run = rm -rf $(1) && mkdir -p $(1)/tb && cp $(2)/tb/psc_tb.sv $(2)/tb/psc_model.sv $(1)/tb/ && \
	$(foreach patch,$(3),patch -s -p1 -d $(1) < $(patch) &&) \
	$(call simulate,$(1)/sim.log,psc_tb,$(CHECKS)/cells.v $(wildcard $(2)/sim/sram/*.v) \
		$(filter-out %/tb/psc_tb.sv %/tb/psc_model.sv,$(call link_files,$(2))) $(wildcard $(2)/rtl/port/chain_queue.v) \
		$(1)/tb/psc_model.sv $(1)/tb/psc_tb.sv +test=rate +seed=7 $(if $(filter-out awake,$(4)),+backlog=$(4))); \
	status=$$?; grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log || echo "$@: no verdict in $(1)/sim.log"; \
	grep -E '^backlog of' $(1)/sim.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(1)/sim.log
# every input runs, and the target fails if any of them does
egress_gap_runs = failed=0; $(foreach input,$(GAP_INPUTS),echo "$(input):"; \
	{ $(call egress_gap_run,$(1)_$(input),$(2),$(3),$(input)); } || failed=1;) test $$failed -eq 0
check-egress-gap: $(CHECKS)/cells.v fix-source
	@$(call egress_gap_runs,$(OPS_ROOM)_gap,$(GAP_TREE),$(GAP_PATCHES))
check-egress-gap-fix: $(CHECKS)/cells.v $(FIX_ROUND4_SOURCE)/.applied
	@$(call egress_gap_runs,$(OPS_ROOM)_gap_fix,$(FIX_ROUND4_SOURCE),)
check-egress-gap-128: $(CHECKS)/cells.v $(D128_SOURCE)/.applied
	@$(call egress_gap_runs,$(OPS_ROOM)_gap_128,$(D128_SOURCE),)

# the derivative's copy without its patch of the due reads, in which held frames alone idle the egress
GAP_CASE_TREE := $(OPS_ROOM)_gap_128_case/src
$(GAP_CASE_TREE)/.applied: $(FIX_PATCHES) $(D128_PATCHES)
	rm -rf $(GAP_CASE_TREE) && mkdir -p $(GAP_CASE_TREE) && cp -r rtl tb sim $(GAP_CASE_TREE)/
	for patch in $(FIX_PATCHES) $(filter-out %-egress-due-read-fix.patch,$(D128_PATCHES)); do \
		patch -s -p1 -d $(GAP_CASE_TREE) < $$patch || exit 1; done
	touch $@
check-egress-gap-128-case: $(CHECKS)/cells.v $(GAP_CASE_TREE)/.applied
	@$(call expect_failure,$(OPS_ROOM)_gap_128_case/case.log,$(call egress_gap_run,$(OPS_ROOM)_gap_128_case/held_alone,$(GAP_CASE_TREE),,held_alone),held_alone: [1-9][0-9]* idle cycles)
