# the most places that wait in the derivative's chain queue during the longest run of wakes that
# LP_ADMIT_LIMIT allows: 65 dozing ONUs on port 3 with one held frame each, woken back to back
# while awake frames stored behind a framer stall still wait; a probe bound into each port's
# egress readers reports the most places and any place written back to the queue table
CHAIN_QUEUE ?= $(BUILD)/chain_queue
CHAIN_BOUND ?= 40

.PHONY: check-chain-queue check-chain-queue-case

chain_files = $(shell python3 -c 'import json; d = json.load(open("designs/psc_port_128.json")); \
	print(" ".join(d["files"] + d["bench"]["files"]))')

# the longest run is the second sequence of the derivative bench's wake run, here run alone with
# the framer always ready; $(1) folder, $(2) bound, $(3) run settings
chain_queue_run = rm -rf $(1) && mkdir -p $(1) && \
	$(call simulate,$(1)/sim.log,psc_tb,$(CHECKS)/cells.v $(wildcard $(D128_SOURCE)/sim/sram/*.v) $(chain_files) \
	tests/chain_queue/chain_queue_probe.sv +test=wake_long +seed=3 +ready_pct=100 +chain_bound=$(2) $(3))
chain_queue_judge = status=$$?; grep -E '^(chain_queue|BENCH)' $(1)/sim.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(1)/sim.log && \
	test $$(grep -c '^chain_queue .*: most' $(1)/sim.log) -eq 4 && ! grep -q 'over the bound' $(1)/sim.log

CHAIN_CASES := 64:64 96:2000 72:64 128:64
check-chain-queue: $(CHECKS)/cells.v d128-inputs
	@failed=0; for case in $(CHAIN_CASES); do \
		held=$${case%%:*}; awake=$${case##*:}; wakes=$$(( 129 / ((held + 31) / 32) + 1 )); \
		echo "held $$held-byte frames for $$wakes ONUs, awake $$awake-byte frames stored"; \
		$(call chain_queue_run,$(CHAIN_QUEUE)_$$held,$(CHAIN_BOUND),+wakes=$$wakes +stream=0 +held_bytes=$$held +awake_bytes=$$awake); \
		$(call chain_queue_judge,$(CHAIN_QUEUE)_$$held) || failed=1; \
	done; test $$failed -eq 0

# the 64-byte case against a bound below the places that it reaches
check-chain-queue-case: $(CHECKS)/cells.v d128-inputs
	@$(call expect_failure,$(CHECKS)/chain_queue_case.log,$(call chain_queue_run,$(CHAIN_QUEUE)_case,16,+wakes=65 +stream=0); \
		$(call chain_queue_judge,$(CHAIN_QUEUE)_case),over the bound of 16)
