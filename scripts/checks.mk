# Own checks beside sign-off: make four-state, timing-statement, utilization, trunk-layers, route-opens

CHECKS ?= build/checks

.PHONY: checks checks-bad four-state four-state-bad timing-statement timing-statement-bad utilization utilization-bad \
  trunk-layers trunk-layers-bad route-opens route-opens-bad

checks: four-state timing-statement utilization trunk-layers route-opens

# Each *-bad target runs a check on its bad input and exits non-zero when the check fails it for the expected reason,
# saying so. A check that cannot run, or that passes the bad input, makes the target exit 0, so checks-bad fails on
# either.
BAD_CHECKS := four-state-bad timing-statement-bad utilization-bad trunk-layers-bad route-opens-bad

checks-bad:
	@mkdir -p $(CHECKS); failed=0; for target in $(BAD_CHECKS); do \
	  if $(MAKE) --no-print-directory $$target > $(CHECKS)/$$target.log 2>&1; then status=0; else status=1; fi; \
	  if [ $$status -eq 1 ] && grep -q ", as expected$$" $(CHECKS)/$$target.log; then echo "$$target: failed as expected"; \
	  else echo "$$target: did not fail as expected, see $(CHECKS)/$$target.log"; failed=1; fi; done; exit $$failed

# no control output unknown after reset; FOUR_STATE_DESIGN may name the ECO's design file
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_OUT ?= $(CHECKS)/four_state

four-state:
	python3 scripts/four_state.py --out $(FOUR_STATE_OUT) --design $(FOUR_STATE_DESIGN)

four-state-bad:
	@mkdir -p $(CHECKS)
	@python3 scripts/four_state.py --out $(CHECKS)/four_state_bad --patch tests/cases/four_state_bad.patch \
	  > $(CHECKS)/four_state_bad.txt; status=$$?; cat $(CHECKS)/four_state_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q "^FOUR-STATE UNKNOWN core_req_ready" $(CHECKS)/four_state_bad.txt; then \
	    echo "the walk without reset left core_req_ready unknown, as expected"; exit 1; fi; \
	  echo "four_state did not fail the walk without reset (status $$status)"

# timing under the aging derate, from sign-off's own report
SIGNOFF_REPORT ?= build/signoff/magpie_l2/report.json

timing-statement:
	python3 scripts/timing_statement.py $(SIGNOFF_REPORT)

# One report has a negative hold slack, the other lacks the functional mode at ff.
timing-statement-bad:
	@mkdir -p $(CHECKS)
	@python3 scripts/timing_statement.py tests/cases/timing_report_negative.json > $(CHECKS)/timing_negative.txt; \
	  negative=$$?; cat $(CHECKS)/timing_negative.txt; \
	  python3 scripts/timing_statement.py tests/cases/timing_report_missing_corner.json > $(CHECKS)/timing_missing.txt; \
	  missing=$$?; cat $(CHECKS)/timing_missing.txt; \
	  if [ $$negative -eq 1 ] && grep -q "^NOT MET hold/shift/ff_n40C_1v95 " $(CHECKS)/timing_negative.txt && \
	    [ $$missing -eq 2 ] && grep -q "no setup_slack_func_ff_n40C_1v95_ns figure" $(CHECKS)/timing_missing.txt; then \
	    echo "both bad reports failed, as expected"; exit 1; fi; \
	  echo "timing_statement did not fail both bad reports (status $$negative and $$missing)"

# starting utilization and aspect of the outline
utilization: $(OUT)/2_floorplan.odb
	openroad -no_init -exit -python scripts/utilization.py $(OUT)/2_floorplan.odb $(OUT)/floorplan.json

# The bad floorplan settings give 900,000 um2 of cells, 56% on the same outline.
utilization-bad: $(OUT)/2_floorplan.odb
	@openroad -no_init -exit -python scripts/utilization.py $(OUT)/2_floorplan.odb tests/cases/floorplan_bad.json; \
	  status=$$?; if [ $$status -eq 1 ]; then echo "the oversized cell area failed, as expected"; exit 1; fi; \
	  echo "utilization did not fail the oversized cell area (status $$status)"

# clock trunk and branch nets on met3 and met4 at double width, on the routed database
ROUTED ?= $(OUT)/7_final.odb

trunk-layers: $(ROUTED)
	openroad -no_init -exit -python scripts/trunk_layers.py $(ROUTED) scripts/trunk_layers.json

# The bad settings also name a leaf net of the clock tree, which runs on met1 and met2 to its registers.
trunk-layers-bad: $(ROUTED)
	@mkdir -p $(CHECKS)
	@openroad -no_init -exit -python scripts/trunk_layers.py $(ROUTED) tests/cases/trunk_layers_bad.json \
	  > $(CHECKS)/trunk_layers_bad.txt; status=$$?; cat $(CHECKS)/trunk_layers_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL clock_leaf_channel_0_0_0_clock: .* of met[12] away" \
	    $(CHECKS)/trunk_layers_bad.txt; then echo "the leaf net named as a trunk failed, as expected"; exit 1; fi; \
	  echo "trunk_layers did not fail the leaf net named as a trunk (status $$status)"

# routed nets left in pieces, on a routed database
# The database is not a prerequisite, so an out-of-date stamp never starts the flow. A missing one fails the check.
OPENS_DB ?= $(OUT)/7_final.odb
OPENS_REPORT ?= $(CHECKS)/route_opens.txt

route-opens:
	@mkdir -p $(CHECKS)
	OPENS_DB=$(OPENS_DB) OPENS_REPORT=$(OPENS_REPORT) openroad -no_init -exit -python scripts/route_opens.py

# The cut takes the top via out of a clock tap net and the longest segment out of a port's net, on a copy of the
# routed database.
OPENS_BAD ?= $(CHECKS)/route_opens_bad
OPENS_CUTS := clock_tap_5_1_clock:via 'core_req_addr[31]:segment'

route-opens-bad:
	@mkdir -p $(OPENS_BAD)
	@openroad -no_init -exit -python tests/cases/route_opens_cut.py $(OPENS_DB) $(OPENS_BAD)/cut.odb $(OPENS_CUTS) \
	  > $(OPENS_BAD)/cut.txt 2>&1; status=$$?; grep -v "^\[INFO" $(OPENS_BAD)/cut.txt | grep "^cut \|^wrote \|FAIL"; \
	  if [ $$status -ne 0 ]; then echo "the cut database could not be written (status $$status)"; exit 0; fi; \
	  OPENS_DB=$(OPENS_BAD)/cut.odb OPENS_REPORT=$(OPENS_BAD)/route_opens.txt \
	    openroad -no_init -exit -python scripts/route_opens.py > $(OPENS_BAD)/check.txt 2>&1; status=$$?; \
	  grep "^OPEN \|^UNDECIDED \|^route_opens: \|FAIL" $(OPENS_BAD)/check.txt; \
	  expected=$$(for cut in $(OPENS_CUTS); do echo "$${cut%:*}"; done | sort | tr '\n' ' '); \
	  found=$$(sed -n 's/^OPEN \([^:]*\):.*/\1/p' $(OPENS_BAD)/route_opens.txt | sort | tr '\n' ' '); \
	  OPENS_DB=$(OPENS_BAD)/cut.odb OPENS_REPORT=$(OPENS_BAD)/route_opens_trunk.txt OPENS_SETTINGS=scripts/trunk_layers.json \
	    openroad -no_init -exit -python scripts/route_opens.py > $(OPENS_BAD)/check_trunk.txt 2>&1; trunk_status=$$?; \
	  grep "^route_opens: \|FAIL" $(OPENS_BAD)/check_trunk.txt; \
	  trunk_found=$$(sed -n 's/^OPEN \([^:]*\):.*/\1/p' $(OPENS_BAD)/route_opens_trunk.txt | sort | tr '\n' ' '); \
	  if [ $$status -eq 1 ] && [ "$$found" = "$$expected" ] && [ $$trunk_status -eq 1 ] && \
	    [ "$$trunk_found" = "clock_tap_5_1_clock " ]; then \
	    echo "the cut nets and no others are open, and only the trunk net among the trunk nets, as expected"; exit 1; fi; \
	  echo "route_opens did not fail exactly the cut nets (status $$status, open: $$found; trunk nets only: status $$trunk_status, open: $$trunk_found)"
