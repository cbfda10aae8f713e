RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
BUILD ?= ../../build/murphi
TIME_LIMIT ?= 300
RUMUR_FLAGS = --threads 1 --deadlock-detection stuck --counterexample-trace diff

# runs that must pass
PASS = messages pipeline pipeline_frames

messages.model := pm_messages.m
pipeline.model := pm_pipeline.m
pipeline_frames.model := pm_pipeline.m
pipeline_frames.set := MAX_FRAME_CELLS=2 LP_ADMIT_LIMIT=-1 FORCED_WAKES=0

# runs with one rule as first written, each of which must fail with its counterexample
FAIL = messages_allow_cancelled messages_wake_to_free messages_reset_allow_off \
       pipeline_no_forwarding pipeline_admission_late pipeline_one_due_set \
       pipeline_disarm_keeps_due pipeline_scan_writes_stale pipeline_one_spare_cell

messages_allow_cancelled.model := pm_messages.m
messages_allow_cancelled.set := FREE_AFTER_ALLOW_OFF=0 CORE_RESETS=0
messages_allow_cancelled.expect := liveness property "olt and onu agree about sleep" violated

messages_wake_to_free.model := pm_messages.m
messages_wake_to_free.set := WAKE_TO_FORCED=0 CORE_RESETS=0 LOCAL_WAKES=0
messages_wake_to_free.expect := liveness property "olt and onu agree about Sleep_Allow" violated

messages_reset_allow_off.model := pm_messages.m
messages_reset_allow_off.set := RESET_SENDS_ALLOW_OFF=0 LOCAL_WAKES=0
messages_reset_allow_off.expect := liveness property "olt and onu agree about sleep" violated

pipeline_no_forwarding.model := pm_pipeline.m
pipeline_no_forwarding.set := FORWARD_TO_LOOKUP=0
pipeline_no_forwarding.expect := grant decided on a state older than its cycle

pipeline_admission_late.model := pm_pipeline.m
pipeline_admission_late.set := ADMISSION_HOLDS_FIRST=0
pipeline_admission_late.expect := invariant "an onu in LowPower holds only cells admitted under the cap" failed

pipeline_one_due_set.model := pm_pipeline.m
pipeline_one_due_set.set := DUE_FOR_NEXT_TICK=0
pipeline_one_due_set.expect := stale expiry

pipeline_disarm_keeps_due.model := pm_pipeline.m
pipeline_disarm_keeps_due.set := ARMING_REWRITES_DUE=0
pipeline_disarm_keeps_due.expect := expiry of a disarmed timer

pipeline_scan_writes_stale.model := pm_pipeline.m
pipeline_scan_writes_stale.set := SCAN_SKIPS_STALE=0
pipeline_scan_writes_stale.expect := missed expiry

pipeline_one_spare_cell.model := pm_pipeline.m
pipeline_one_spare_cell.set := MAX_FRAME_CELLS=2
pipeline_one_spare_cell.expect := invariant "a full hold buffer drains without a wake" failed

.PHONY: model clean
.SECONDEXPANSION:

model: $(PASS:%=$(BUILD)/%.result) $(FAIL:%=$(BUILD)/%.result)
	@cat $^

# a run that times out, fails to build or ends another way than expected fails the target
$(BUILD)/%.result: $$($$*.model) Makefile
	@mkdir -p $(BUILD)
	@cp $($*.model) $(BUILD)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: .*;" $(BUILD)/$*.m || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$*.m; \
	done
	@$(RUMUR) $(RUMUR_FLAGS) $(BUILD)/$*.m -o $(BUILD)/$*.c
	@$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.out 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $(BUILD)/$*.out | tr -s ' \t' ' '); \
	if [ $$status -eq 124 ]; then echo "$*: timed out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ -z "$$summary" ]; then echo "$*: no result, see $(BUILD)/$*.out"; exit 1; fi; \
	if [ -z '$($*.expect)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.out; then \
	    echo "$*: failed, see $(BUILD)/$*.out"; exit 1; fi; \
	  echo "$* pass:$$summary" > $@; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$($*.expect)' $(BUILD)/$*.out; then \
	    echo '$*: did not fail with: $($*.expect)'; exit 1; fi; \
	  echo '$* counterexample ($($*.expect)):'"$$summary" > $@; \
	fi

clean:
	rm -rf $(BUILD)
