# Magpie-L2 build
#
# make ci        what CI runs on every landing
# make model     the Murphi protocol models (outside CI)
# make place     the flow through placement (flow/flow.mk)
# make signoff   every stage to GDS, then the sign-off command and the project's own checks

SHELL := /bin/bash
CONFIG := signoff/magpie_l2.toml
JOBS ?= 8

.PHONY: ci ci-function ci-model-ref ci-early model signoff-function

-include flow/flow.mk

# sign-off's function checks on the RTL and bench
signoff-function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

# reference model's own tests
ci-model-ref:
	/usr/bin/python3 -m pytest -q model

# constraints and taps on the placed database
ci-early: build/magpie_l2/4_place.odb
	signoff run $(CONFIG) -j $(JOBS) --early build/magpie_l2/4_place.odb --out build/signoff/early

model:
	$(MAKE) -C model

ci:
	bash scripts/ci.sh
