# Murphi protocol models (rumur)

SHELL := /bin/bash
BUILD := ../build/model
THREADS := 4
LIMIT := 300
RUMUR := rumur --threads $(THREADS) --deadlock-detection stuck
CC := cc -O2 -mcx16

MODELS := messages pipeline

.PHONY: all faults $(MODELS:%=run-%) $(MODELS:%=fault-%)

all: $(MODELS:%=run-%)

faults: $(MODELS:%=fault-%)

$(BUILD) $(BUILD)/faults:
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -o $@ $< -lpthread

# A model passes only if its verifier ends within the limit and reports no error.
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@start=$$(date +%s.%N); \
	timeout $(LIMIT) $< > $<.log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	grep -E "cover|states, .* rules fired" $<.log; \
	awk -v name=$* -v status=$$status -v start=$$start -v end=$$end -v file=$<.log 'BEGIN { printf "%s: exit %d after %.1f s, log in %s\n", name, status, end - start, file }'; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time limit of $(LIMIT) s reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
	  sed -n '/error trace for the error/,+3p' $<.log; echo "$*: FAIL"; exit 1; fi; \
	echo "$*: PASS"

# Each fault patch breaks one rule, and its model must then report the error named in faults/NAME.expect.
$(BUILD)/faults/%.m: %.m faults/%.patch | $(BUILD)/faults
	cp $*.m $@
	patch --quiet --no-backup-if-mismatch $@ faults/$*.patch

$(MODELS:%=fault-%): fault-%: $(BUILD)/faults/%.m faults/%.expect
	$(RUMUR) --output $(BUILD)/faults/$*.c $<
	$(CC) -o $(BUILD)/faults/$* $(BUILD)/faults/$*.c -lpthread
	@timeout $(LIMIT) $(BUILD)/faults/$* > $(BUILD)/faults/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "fault-$*: FAIL, the broken model was not caught"; exit 1; fi; \
	if ! grep -q -F -f faults/$*.expect $(BUILD)/faults/$*.log; then \
	  echo "fault-$*: FAIL, the model stopped without the expected error"; tail -5 $(BUILD)/faults/$*.log; exit 1; fi; \
	grep -F -f faults/$*.expect $(BUILD)/faults/$*.log; \
	echo "fault-$*: PASS, the broken rule was caught"
