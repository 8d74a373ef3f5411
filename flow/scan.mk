# Scan shift simulation: make scan-shift, scan-shift-bad

.PHONY: scan-shift scan-shift-bad

# every chain of the placed database, shifted with the kit's cell models; SCAN_DB may name a later checkpoint
SCAN_DB ?= $(OUT)/4_place.odb
SCAN_CHAINS ?= $(OUT)/scan_chains.json
SCAN_OUT ?= $(OUT)/scan_shift

scan-shift: $(SCAN_DB)
	python3 scripts/scan_shift.py $(SCAN_DB) $(SCAN_CHAINS) $(SCAN_OUT)

# tests/cases/scan_shift_swap.json swaps two neighbouring flops of chain 2 in the chain list. The alternating fill
# gives them opposite values, so the simulation reports a mismatch and this target exits non-zero as expected. A
# simulation that cannot run exits 0 here, so that a run expecting the failure fails on it too.
scan-shift-bad: $(OUT)/4_place.odb
	@python3 scripts/scan_shift.py $(OUT)/4_place.odb $(OUT)/scan_chains.json $(OUT)/scan_shift_bad \
	  --edit tests/cases/scan_shift_swap.json; \
	  status=$$?; if [ $$status -eq 1 ]; then echo "the swapped chain list failed, as expected"; exit 1; fi; \
	  echo "scan_shift.py did not fail the swapped chain list (status $$status)"
