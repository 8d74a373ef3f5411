# Hand-off views: make views, views-update, check-views, check-views-timing, check-views-bad, check-views-timing-bad

# A release run names its own database and folder, for example
# make views check-views VIEWS_DB=release/7_final.odb VIEWS_OUT=release/views
VIEWS_DB ?= $(OUT)/7_final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_OUT ?= build/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_SDC := $(SDC)
export VIEWS_DB VIEWS_OUT VIEWS_SDC

VIEW_FILES := $(VIEWS_OUT)/magpie_l2.gds $(VIEWS_OUT)/magpie_l2.lef $(VIEWS_OUT)/magpie_l2.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/magpie_l2_$(corner).lib $(VIEWS_OUT)/magpie_l2_$(corner).spef) \
  $(VIEWS_OUT)/magpie_l2.func.sdc $(VIEWS_OUT)/magpie_l2.shift.sdc $(VIEWS_OUT)/magpie_l2.capture.sdc

.PHONY: views views-update check-views check-views-bad check-views-timing check-views-timing-bad

# Runs one OpenROAD session into its log in the views folder and shows the log's end if it fails.
define view_run
	@mkdir -p $(VIEWS_OUT)/logs
	@echo "$(1)"
	@start=$$(date +%s); $(2) > $(VIEWS_OUT)/logs/$(1).log 2>&1 || { tail -40 $(VIEWS_OUT)/logs/$(1).log; \
	  echo "$(1) failed, see $(VIEWS_OUT)/logs/$(1).log"; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_OUT)/logs/times.txt
endef

# constraints for the timing model
# The model is written from the functional constraints less five kinds of line. The port driver and load go,
# because the model's arcs would count the driver's delay, and its output tables, which add their own load, would
# count the SDC's load a second time. The case analysis on scan_en and test_mode goes, because held at 0 those
# inputs get no arc at all, and the chip's shift-mode timing needs them. No other port's arcs change without it.
# The derates go, since views.tcl builds them into derated copies of the libraries and parasitics.
$(VIEWS_OUT)/magpie_l2.model.sdc: $(SDC)
	@mkdir -p $(VIEWS_OUT)
	sed -E '/^[[:space:]]*(set_driving_cell|set_load|set_case_analysis|set_timing_derate)[[:space:]]/d' $< > $@
	@if grep -Eq 'set_driving_cell|set_load|set_case_analysis|set_timing_derate' $@; then \
	  echo "$@ still sets a driver, a load, a case or a derate"; exit 1; fi

# Liberty and SPEF of one corner
$(VIEWS_OUT)/magpie_l2_%.lib $(VIEWS_OUT)/magpie_l2_%.spef: $(VIEWS_DB) $(VIEWS_OUT)/magpie_l2.model.sdc flow/views.tcl \
    $(KIT)/kit.hash
	$(call view_run,views_$*,env VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl)

# abstract and scan-inserted netlist
$(VIEWS_OUT)/magpie_l2.lef $(VIEWS_OUT)/magpie_l2.v &: $(VIEWS_DB) flow/views.tcl $(KIT)/kit.hash
	$(call view_run,views_abstract,env VIEWS_CORNER=none $(OPENROAD) flow/views.tcl)

$(VIEWS_OUT)/magpie_l2.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/magpie_l2.%.sdc: constraints/magpie_l2.%.sdc
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# committed copies of the abstract and the timing views, which sign-off compares with a fresh build
VIEWS_COMMITTED := views/magpie_l2.lef $(foreach corner,$(VIEW_CORNERS),views/magpie_l2_$(corner).lib)

views-update: $(VIEW_FILES)
	@mkdir -p views
	cp $(foreach view,$(VIEWS_COMMITTED),$(VIEWS_OUT)/$(notdir $(view))) views/
	@git status --short $(VIEWS_COMMITTED)

# checks of the views
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/magpie_l2_$(corner).lib)
VIEW_CHECKS := $(VIEWS_OUT)/check

check-views: $(VIEWS_OUT)/magpie_l2.v $(VIEWS_OUT)/magpie_l2.lef $(VIEW_LIBS)
	@mkdir -p $(VIEW_CHECKS)
	@python3 scripts/check_views.py $(VIEWS_OUT)/magpie_l2.v $(VIEWS_OUT)/magpie_l2.lef $(VIEW_LIBS) \
	  | tee $(VIEW_CHECKS)/views.txt; exit $${PIPESTATUS[0]}
	@$(MAKE) --no-print-directory check-views-timing

# the slow view in a one-instance wrapper against the flat block, both with its SPEF and the functional SDC
check-views-timing: $(VIEWS_OUT)/magpie_l2.v $(VIEWS_OUT)/magpie_l2.lef $(VIEWS_OUT)/magpie_l2_ss_100C_1v60.lib \
    $(VIEWS_OUT)/magpie_l2_ss_100C_1v60.spef $(VIEWS_DB)
	@mkdir -p $(VIEW_CHECKS)
	@python3 scripts/check_views.py timing --netlist $(VIEWS_OUT)/magpie_l2.v --lef $(VIEWS_OUT)/magpie_l2.lef \
	  --liberty $(VIEWS_OUT)/magpie_l2_ss_100C_1v60.lib --database $(VIEWS_DB) \
	  --spef $(VIEWS_OUT)/magpie_l2_ss_100C_1v60.spef --sdc $(SDC) --kit $(KIT) --corner ss_100C_1v60 \
	  --work $(VIEW_CHECKS)/timing | tee $(VIEW_CHECKS)/timing.txt; \
	  exit $${PIPESTATUS[0]}

# The bad views in tests/cases miss a pin, put one on the wrong edge and one on the wrong layer, and lack VGND in
# the LEF. Their Liberty view leaves out a pin, a hold arc and a clock-to-output arc, and has VPWR as a plain pin.
# The two met5 cases carry release-9's supply pins. The old one is obstructed over them, as
# write_abstract_lef -bloat_occupied_layers leaves it, and the other opens the tracks but also one gap between straps
# and the west end of another. This target exits 0 only when the check fails each of them on the expected item, and
# fails to run on a Liberty view cut short.
VIEWS_BAD := tests/cases/views_bad.v tests/cases/views_bad.lef
VIEWS_BAD_ITEMS := 'lef:pins: .*scan_out\[1\]' 'lef:edges: .*fab_rsp_valid' 'lef:layers: .*core_req_ready' \
  'lef:supply/VGND' 'liberty:ss_100C_1v60:pins: .*err_corrected' 'liberty:ss_100C_1v60:hold_arcs: .*core_req_valid' \
  'liberty:ss_100C_1v60:output_arcs: .*fab_req_valid' 'liberty:ss_100C_1v60:supplies: 1 supplies as plain pins VPWR'
VIEWS_MET5_BAD := views_met5_old.lef:tracks views_met5_gaps.lef:cover

check-views-bad:
	@mkdir -p $(VIEW_CHECKS)
	@python3 scripts/check_views.py $(VIEWS_BAD) tests/cases/views_bad_ss_100C_1v60.lib > $(VIEW_CHECKS)/views_bad.txt; \
	  status=$$?; cat $(VIEW_CHECKS)/views_bad.txt; \
	  if [ $$status -ne 1 ]; then echo "check_views did not fail the bad views (status $$status)"; exit 1; fi; \
	  for item in $(VIEWS_BAD_ITEMS); do \
	    grep -q "^FAIL $$item" $(VIEW_CHECKS)/views_bad.txt || { echo "check_views passed $$item"; exit 1; }; \
	  done
	@for case in $(VIEWS_MET5_BAD); do \
	  lef=$${case%:*}; expected=lef:met5/$${case#*:}; report=$(VIEW_CHECKS)/$${lef%.lef}.txt; \
	  python3 scripts/check_views.py tests/cases/views_bad.v tests/cases/$$lef tests/cases/views_bad_ss_100C_1v60.lib \
	    > $$report; status=$$?; grep '^[A-Z]* lef:met5/' $$report; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $$expected:" $$report; then \
	    echo "check_views did not fail $$lef on $$expected (status $$status)"; exit 1; fi; \
	  if grep '^FAIL lef:met5/' $$report | grep -qv "^FAIL $$expected:"; then \
	    echo "check_views failed $$lef on another met5 item"; exit 1; fi; \
	done
	@python3 scripts/check_views.py $(VIEWS_BAD) tests/cases/views_truncated_ss_100C_1v60.lib \
	  > $(VIEW_CHECKS)/views_truncated.txt; status=$$?; tail -1 $(VIEW_CHECKS)/views_truncated.txt; \
	  if [ $$status -ne 2 ]; then echo "check_views read a Liberty view cut short (status $$status)"; exit 1; fi
	@echo "check_views failed the bad views and could not run on the one cut short, as expected"

# The model constraints in tests/cases keep the SDC's port load, which the view's output tables then count twice
# (76 to 122 ps on every clock-to-output at ss on release-3). This target builds that ss view in a folder of its
# own and exits 0 only when the timing check fails its clock-to-output as pessimistic.
VIEWS_BAD_OUT := $(VIEW_CHECKS)/model_load

check-views-timing-bad: $(VIEWS_OUT)/magpie_l2.model.sdc $(VIEWS_OUT)/magpie_l2.v $(VIEWS_OUT)/magpie_l2.lef \
    $(VIEWS_DB) flow/views.tcl $(KIT)/kit.hash
	@mkdir -p $(VIEWS_BAD_OUT)/logs
	cat tests/cases/views_model_load.sdc $(VIEWS_OUT)/magpie_l2.model.sdc > $(VIEWS_BAD_OUT)/magpie_l2.model.sdc
	env VIEWS_OUT=$(VIEWS_BAD_OUT) VIEWS_CORNER=ss_100C_1v60 $(OPENROAD) flow/views.tcl \
	  > $(VIEWS_BAD_OUT)/logs/views_ss_100C_1v60.log 2>&1
	@python3 scripts/check_views.py timing --netlist $(VIEWS_OUT)/magpie_l2.v --lef $(VIEWS_OUT)/magpie_l2.lef \
	  --liberty $(VIEWS_BAD_OUT)/magpie_l2_ss_100C_1v60.lib --database $(VIEWS_DB) \
	  --spef $(VIEWS_BAD_OUT)/magpie_l2_ss_100C_1v60.spef --sdc $(SDC) --kit $(KIT) --corner ss_100C_1v60 \
	  --work $(VIEWS_BAD_OUT)/timing > $(VIEWS_BAD_OUT)/timing.txt; status=$$?; \
	  grep '^[A-Z]* timing:ideal:clock_to_output' $(VIEWS_BAD_OUT)/timing.txt; \
	  if [ $$status -ne 1 ]; then echo "check_views did not fail the view with the load counted twice (status $$status)"; \
	    exit 1; fi; \
	  grep -q '^FAIL timing:ideal:clock_to_output: .*, [1-9][0-9]* pessimistic' $(VIEWS_BAD_OUT)/timing.txt || \
	    { echo "check_views did not find the clock-to-output pessimistic"; exit 1; }
	@echo "check_views failed the view with the load counted twice, as expected"
