# Murphi protocol models (rumur)

SHELL := /bin/bash
BUILD := ../build/model
THREADS := 4
LIMIT := 300
RUMUR := rumur --threads $(THREADS) --deadlock-detection stuck --set-capacity 2147483648 --pack-state off
CC := cc -O2 -mcx16

# pipeline model configurations: core requests, snoops and scrub steps of one run
PIPELINE_lookup := 3 0 0
PIPELINE_snoop := 2 1 0
PIPELINE_snoops := 1 2 0
PIPELINE_scrub := 1 1 1
CONFIGS := lookup snoop snoops scrub
MODELS := messages $(CONFIGS:%=pipeline-%)

# Every verifier uses THREADS threads, so the runs go one after the other.
.NOTPARALLEL:
.SECONDARY:
.PHONY: all faults clean $(MODELS:%=run-%) fault-messages fault-pipeline

all: $(MODELS:%=run-%)

faults: fault-messages fault-pipeline

$(BUILD) $(BUILD)/faults:
	mkdir -p $@

$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

$(CONFIGS:%=$(BUILD)/pipeline-%.m): $(BUILD)/pipeline-%.m: pipeline.m | $(BUILD)
	set -- $(PIPELINE_$*); \
	sed -e "s/^  REQUEST_BUDGET: [0-9]*;/  REQUEST_BUDGET: $$1;/" \
	    -e "s/^  SNOOP_BUDGET: [0-9]*;/  SNOOP_BUDGET: $$2;/" \
	    -e "s/^  SCRUB_BUDGET: [0-9]*;/  SCRUB_BUDGET: $$3;/" $< > $@
	grep -q "^  REQUEST_BUDGET: $(word 1,$(PIPELINE_$*));" $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -o $@ $< -lpthread

# A run passes only if its verifier ends within the limit and reports no error.
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@start=$$(date +%s.%N); \
	timeout $(LIMIT) $< > $<.log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	grep -E "states, .* rules fired" $<.log; \
	awk -v name=$* -v status=$$status -v start=$$start -v end=$$end -v file=$<.log 'BEGIN { printf "%s: exit %d after %.1f s, log in %s\n", name, status, end - start, file }'; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time limit of $(LIMIT) s reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
	  sed -n '/error trace for the error/,+3p' $<.log; grep "not hit" $<.log; echo "$*: FAIL"; exit 1; fi; \
	echo "$*: PASS"

# Each fault patch breaks one rule, and its model must then stop with one of the errors in faults/NAME.expect.
$(BUILD)/faults/messages.m: messages.m faults/messages.patch | $(BUILD)/faults
	cp messages.m $@
	patch --quiet --no-backup-if-mismatch $@ faults/messages.patch

$(BUILD)/faults/pipeline.m: $(BUILD)/pipeline-snoop.m faults/pipeline.patch | $(BUILD)/faults
	cp $< $@
	patch --quiet --no-backup-if-mismatch $@ faults/pipeline.patch

fault-messages fault-pipeline: fault-%: $(BUILD)/faults/% faults/%.expect
	@timeout $(LIMIT) $< > $<.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "fault-$*: FAIL, the broken model was not caught"; exit 1; fi; \
	if ! grep -q -F -f faults/$*.expect $<.log; then \
	  echo "fault-$*: FAIL, the model stopped without an expected error"; tail -5 $<.log; exit 1; fi; \
	grep -F -f faults/$*.expect $<.log; \
	echo "fault-$*: PASS, the broken rule was caught"

clean:
	rm -rf $(BUILD)
