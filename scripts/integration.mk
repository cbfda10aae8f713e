# figures of the integration notes, measured on a build tree with psc_port/, psc_top/ and eco/; the
# tree is only read, and the results go under the own build folder
TREE ?= $(BUILD)
CLOCK_REPORTS := $(BUILD)/clock

.PHONY: clock-report clock-report-eco clock-report-case picture-top pin-report

# $(1) revision, $(2) folder of the revision's levels in the tree, $(3) core period in ps; one
# openroad session for each level and corner, the partition first, since the top adds its figures
clock_report = failed=0; mkdir -p $(CLOCK_REPORTS)/$(1); \
	for corner in SS FF TT; do \
		for level in psc_port psc_top; do \
			out=$(CLOCK_REPORTS)/$(1)/$${level}_$$corner; \
			LEVEL=$$level BUILD=$(2)/$$level THREADS=$(THREADS) CORNER=$$corner CORE_PERIOD=$(3) \
				PARTITION_VIEWS_FINAL=$(2)/psc_port/views_final PARTITION_RESULT=$(CLOCK_REPORTS)/$(1)/psc_port_$$corner.txt \
				RESULT=$$out.txt openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl > $$out.log 2>&1 \
				|| failed=1; \
			grep '^clock_report:' $$out.log || { echo "clock_report: FAIL no figures in $$out.log"; failed=1; }; \
		done; \
	done; \
	test $$failed -eq 0

clock-report:
	@$(call clock_report,frozen,$(TREE),1298.7)

clock-report-eco:
	@$(call clock_report,final,$(TREE)/eco,1250)

# a tree without a routed top must fail the report
clock-report-case:
	@mkdir -p $(CLOCK_REPORTS)/case
	@LEVEL=psc_top BUILD=tests/cases/missing_top THREADS=1 CORNER=SS PARTITION_VIEWS_FINAL=$(TREE)/psc_port/views_final \
		RESULT=$(CLOCK_REPORTS)/case/result.txt openroad -exit -no_splash -threads 1 scripts/clock_report.tcl \
		> $(CLOCK_REPORTS)/case/report.log 2>&1; status=$$?; grep '^clock_report:' $(CLOCK_REPORTS)/case/report.log; \
		test $$status -ne 0 && grep -q 'FAIL cannot read' $(CLOCK_REPORTS)/case/report.log \
		|| { echo "$@: the bad case did not fail as expected"; exit 1; }

# the picture of the routed top, with the partitions drawn from their abstract
picture-top: $(TREE)/psc_top/final.def
	python3 flow/picture.py $< doc/images/psc_top.png --width 1200 --height 330 \
		--outline psc_port --hide M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 M5.PIN M9.PIN -- $(TREE)/psc_port/views_final/psc_port.lef

# pins of each level by interface and edge, from the routed abstracts
pin-report:
	python3 scripts/pin_report.py $(TREE)/psc_top/views_final/psc_top.lef
	python3 scripts/pin_report.py $(TREE)/psc_port/views_final/psc_port.lef
