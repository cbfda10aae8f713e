# the 128-ONU derivative: the fix revision's sources with every patch under eco/, then the
# derivative's own patches under derivative/, in a copy under build/d128/src that its sign-off
# configurations and layout read
D128 := $(BUILD)/d128
D128_PATCHES := $(sort $(wildcard derivative/*.patch))
D128_SOURCE := $(D128)/src
D128_PERIOD := 1.25

.PHONY: d128-source d128-designs d128-inputs signoff-bench-128-port signoff-bench-128-top

$(eval $(call fix_source,$(D128),$(D128_SOURCE),$(FIX_PATCHES) $(D128_PATCHES)))
d128-source: $(D128_SOURCE)/.applied

# the derivative's design descriptions follow the frozen ones, with the copy's files
D128_ADDED_psc_port := rtl/port/chain_queue.v
D128_ADDED_psc_top := rtl/port/chain_queue.v
designs/%_128.json: designs/%.json scripts/eco_design.py flow/derivative.mk
	python3 scripts/eco_design.py $< $@ --period-ns $(D128_PERIOD) --copy $(D128_SOURCE) $(addprefix --add ,$(D128_ADDED_$*))
d128-designs: designs/psc_port_128.json designs/psc_top_128.json
d128-inputs: d128-source d128-designs

signoff-bench-128-port: d128-inputs
	signoff run signoff/psc_port_128.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_front/psc_port_128
signoff-bench-128-top: d128-inputs
	signoff run signoff/psc_top_128.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_front/psc_top_128
