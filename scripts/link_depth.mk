# the largest depth of each port's link write queue over the fill run, from a probe bound into
# the hold buffer; LINK_TREE is the tree simulated, by default the fix revision's patched copy,
# whose fill run carries the link sequence, and the design description gives its files
LINK_TREE ?= $(FIX_SOURCE)
LINK_BOUND ?= 6
LINK_DEPTH ?= $(BUILD)/link_depth

.PHONY: check-link-depth check-link-depth-case

link_files = $(shell python3 -c 'import json, sys; d = json.load(open("designs/psc_port.json")); \
	print(" ".join(sys.argv[1] + "/" + f for f in d["files"] + d["bench"]["files"]))' $(1))

# $(1) folder, $(2) tree, $(3) bound; the run passes when all four ports report and none is over
link_depth_run = mkdir -p $(1) && $(call simulate,$(1)/sim.log,psc_tb,$(CHECKS)/cells.v $(wildcard $(2)/sim/sram/*.v) \
	$(call link_files,$(2)) tests/link_depth/link_depth_probe.sv +test=fill +seed=3 +link_bound=$(3))
link_depth_judge = grep -E '^(link_depth|BENCH)' $(1)/sim.log; \
	test $$(grep -c '^link_depth .*: most' $(1)/sim.log) -eq 4 && ! grep -q 'over the bound' $(1)/sim.log

check-link-depth: $(CHECKS)/cells.v fix-source
	@$(call link_depth_run,$(LINK_DEPTH),$(LINK_TREE),$(LINK_BOUND)); $(call link_depth_judge,$(LINK_DEPTH))

# the same tree against a bound below the depth that its fill run reaches
check-link-depth-case: $(CHECKS)/cells.v fix-source
	@$(call expect_failure,$(CHECKS)/link_depth_case.log,$(call link_depth_run,$(LINK_DEPTH)_case,$(LINK_TREE),2); \
		$(call link_depth_judge,$(LINK_DEPTH)_case),over the bound of 2)
