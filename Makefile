# Magpie-L2 build
#
# make ci        what CI runs on every landing
# make model     the Murphi protocol models (outside CI)
# make place     the flow through placement (flow/flow.mk)
# make signoff   the flow to GDS, then sign-off and the own checks
# make views     the hand-off views from the final database

SHELL := /bin/bash
CONFIG := signoff/magpie_l2.toml
JOBS ?= 8

.PHONY: ci ci-function ci-model-ref ci-early ci-checks-bad model signoff signoff-run signoff-function
.PHONY: eco1-function eco1-model-ref eco1-early eco1-signoff-run
.PHONY: eco2-function eco2-model-ref eco2-early eco2-signoff-run

-include flow/flow.mk
-include flow/scan.mk
-include flow/cts.mk
-include flow/route.mk
-include flow/eco.mk
-include scripts/checks.mk
-include flow/views.mk
-include flow/eco1.mk
-include flow/eco2.mk

# sign-off's function checks on the RTL and bench
signoff-function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ECO 1: sign-off's function checks on the patched RTL and bench
ECO1_CONFIG := signoff/magpie_l2_eco1.toml

eco1-function: eco1-src
	signoff run $(ECO1_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function

# the patched reference model's own tests
eco1-model-ref: eco1-src
	cd build/eco1/src && /usr/bin/python3 -m pytest -q -p no:cacheprovider model

# ECO 1's constraints on the patched copy's synthesized netlist
eco1-early: build/eco1/1_synth.v
	signoff run $(ECO1_CONFIG) -j $(JOBS) --early build/eco1/1_synth.v --out build/signoff/eco1_early

# the full sign-off run on the ECO's final database
eco1-signoff-run:
	@mkdir -p build/signoff
	signoff run $(ECO1_CONFIG) -j $(JOBS) 2>&1 | tee build/signoff/magpie_l2_eco1.log; exit $${PIPESTATUS[0]}

# committed copies of the ECO design's abstract and timing views, which its sign-off compares with a fresh build
ECO1_VIEWS := build/eco1/views
.PHONY: eco1-views-update
eco1-views-update:
	@mkdir -p views/eco1
	cp $(ECO1_VIEWS)/magpie_l2.lef $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(ECO1_VIEWS)/magpie_l2_$(corner).lib) views/eco1/
	@git status --short views/eco1

# ECO 2: the same on its patched RTL and bench, its synthesized netlist and its final database
ECO2_CONFIG := signoff/magpie_l2_eco2.toml

eco2-function: eco2-src
	signoff run $(ECO2_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/eco2_function

eco2-model-ref: eco2-src
	cd build/eco2/src && /usr/bin/python3 -m pytest -q -p no:cacheprovider model

eco2-early: build/eco2/1_synth.v
	signoff run $(ECO2_CONFIG) -j $(JOBS) --early build/eco2/1_synth.v --out build/signoff/eco2_early

eco2-signoff-run:
	@mkdir -p build/signoff
	signoff run $(ECO2_CONFIG) -j $(JOBS) 2>&1 | tee build/signoff/magpie_l2_eco2.log; exit $${PIPESTATUS[0]}

ECO2_VIEWS := build/eco2/views
.PHONY: eco2-views-update
eco2-views-update:
	@mkdir -p views/eco2
	cp $(ECO2_VIEWS)/magpie_l2.lef $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(ECO2_VIEWS)/magpie_l2_$(corner).lib) views/eco2/
	@git status --short views/eco2

# the full sign-off run on the final database, in both modes at every corner
signoff-run:
	@mkdir -p build/signoff
	signoff run $(CONFIG) -j $(JOBS) 2>&1 | tee build/signoff/magpie_l2.log; exit $${PIPESTATUS[0]}

# everything from the RTL to GDS, then sign-off and the own checks (scripts/signoff.sh)
signoff:
	bash scripts/signoff.sh

# reference model's own tests
ci-model-ref:
	/usr/bin/python3 -m pytest -q model

# constraints and taps on the globally placed database
ci-early: build/magpie_l2/3_5_global.odb
	signoff run $(CONFIG) -j $(JOBS) --early build/magpie_l2/3_5_global.odb --out build/signoff/early

# the grade must refuse to loosen the kit
ci-grade-bad:
	@if $(MAKE) --no-print-directory grade-bad; then \
	  echo "the grade accepted a looser limit"; exit 1; \
	else echo "the grade refused the looser limit, as expected"; fi

# the floorplan check must fail on settings that miss the targets
ci-floorplan-bad:
	@if $(MAKE) --no-print-directory check-floorplan-bad; then \
	  echo "check_floorplan passed settings that miss the targets"; exit 1; \
	else echo "check_floorplan failed the wrong settings, as expected"; fi

# the own checks' bad inputs that need no routed database
ci-checks-bad:
	$(MAKE) --no-print-directory checks-bad BAD_CHECKS="four-state-bad timing-statement-bad utilization-bad"

model:
	$(MAKE) -C model

ci:
	bash scripts/ci.sh

# ECO 2's directed runs must fail on ECO 1's RTL: the patched bench against the unrepaired RTL, through sign-off's
# bench check with a copy of the configuration that names it
ECO2_UNREPAIRED := build/eco2/unrepaired
.PHONY: eco2-bench-unrepaired
eco2-bench-unrepaired: eco1-src eco2-src
	@mkdir -p $(ECO2_UNREPAIRED)
	sed 's#build/eco2/src/rtl/#build/eco1/src/rtl/#' eco/eco2/design.json > $(ECO2_UNREPAIRED)/design.json
	sed 's#^design = .*#design = "$(ECO2_UNREPAIRED)/design.json"#' $(ECO2_CONFIG) > $(ECO2_UNREPAIRED)/unrepaired.toml
	@signoff run $(ECO2_UNREPAIRED)/unrepaired.toml -j $(JOBS) --only bench --out build/signoff/eco2_unrepaired \
	  > $(ECO2_UNREPAIRED)/signoff.log 2>&1; status=$$?; \
	  log="build/signoff/eco2_unrepaired/bench/run.test=errors,snoop_tag_poison,inject_bit63.log"; \
	  grep -E "^(FAIL|PASS)  bench" $(ECO2_UNREPAIRED)/signoff.log; grep -E "^ERROR" "$$log" 2>/dev/null | head -12; \
	  if [ $$status -eq 1 ] && grep -q "^SIGNOFF FAIL" $(ECO2_UNREPAIRED)/signoff.log && \
	    grep -q "^ERROR .*snoop_tag_poison: shared snoop of M line 01001a60 beside an uncorrectable tag: data beat status 0111, expected 0011" "$$log" && \
	    grep -q "^ERROR .*inject_bit63: data injection at bit 63, double 1, .* 1 err_corrected pulses at the read, expected 0" "$$log" && \
	    grep -q "^ERROR .*inject_bit63: tag injection at bit 63, double 1, .* 1 err_corrected pulses at the next lookup, expected 0" "$$log"; then \
	    echo "both directed runs fail on ECO 1's RTL, as expected"; \
	  else echo "the directed runs did not fail on ECO 1's RTL as expected (status $$status)"; exit 1; fi
