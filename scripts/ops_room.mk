# the ready of the ingress under pairs of 72-byte frames on port 3, one of each pair held for a
# dozing ONU, which Interface allows to fall only for frames shorter than 64 bytes; the case is
# a test added to a copy of the bench of OPS_TREE, by default the released tree of the frozen and
# final revisions, where it fails as their erratum, and check-ops-room-fix runs it on the fix
# revision's patched copy
OPS_TREE ?= .
OPS_ROOM ?= $(BUILD)/ops_room

.PHONY: check-ops-room check-ops-room-good check-ops-room-fix check-wake-run check-wake-run-stored \
	check-wake-run-good check-wake-run-stored-good check-egress-gap check-egress-gap-fix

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

# the egress under a backlog that drains while frames of 8 to 40 words keep arriving on port 2,
# with the bench patch that counts idle cycles of the egress while a word could leave, in the rate
# run: check-egress-gap runs it on the fix revision's copy, whose global reader can miss the next
# cell's entry on a one-word last cell, and fails there; check-egress-gap-fix runs it on the copy
# of the round 4 attempt, whose RTL holds the mend and the same bench patch
GAP_TREE ?= $(FIX_SOURCE)
GAP_PATCH := eco/round4/09-egress-gap-test.patch
# $(1) folder, $(2) tree, $(3) the bench patch, or none where the tree's bench has it
egress_gap_run = rm -rf $(1) && mkdir -p $(1)/tb && cp $(2)/tb/psc_tb.sv $(2)/tb/psc_model.sv $(1)/tb/ && \
	$(if $(3),patch -s -p1 -d $(1) < $(3) &&) \
	$(call simulate,$(1)/sim.log,psc_tb,$(CHECKS)/cells.v $(wildcard $(2)/sim/sram/*.v) \
		$(filter-out %/tb/psc_tb.sv %/tb/psc_model.sv,$(call link_files,$(2))) $(1)/tb/psc_model.sv \
		$(1)/tb/psc_tb.sv +test=rate +seed=7); \
	status=$$?; grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log || echo "$@: no verdict in $(1)/sim.log"; \
	grep -E '^backlog of' $(1)/sim.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(1)/sim.log
check-egress-gap: $(CHECKS)/cells.v fix-source
	@$(call egress_gap_run,$(OPS_ROOM)_gap,$(GAP_TREE),$(GAP_PATCH))
check-egress-gap-fix: $(CHECKS)/cells.v $(FIX_ROUND4_SOURCE)/.applied
	@$(call egress_gap_run,$(OPS_ROOM)_gap_fix,$(FIX_ROUND4_SOURCE),)
