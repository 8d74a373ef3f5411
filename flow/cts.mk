# Magpie-L2 clock tree stage and clock report: make cts, clock-report, clock-report-bad

.PHONY: cts trunk clock-report clock-report-bad

# clock tree
$(OUT)/cts.hash: FORCE
	$(call stamp,flow/cts.tcl flow/setup.tcl,)

$(OUT)/5_cts.odb: $(OUT)/4_place.odb $(OUT)/cts.hash $(KIT)/kit.hash
	$(call run,5_cts,$(OPENROAD) flow/cts.tcl)

cts: $(OUT)/5_cts.odb

# clock trunk, routed alone before every other net (flow/trunk.tcl), with the trunk-layers script and the opens check
# on its database. The two checks read the database and change nothing, so they are not among the stage's inputs.
TRUNK_LAYERS = openroad -no_init -exit -python scripts/trunk_layers.py
define trunk_report
	@$(TRUNK_LAYERS) $(1) scripts/trunk_layers.json > $(OUT)/logs/$(2)_trunk_layers.txt 2>&1; status=$$?; \
	  tail -1 $(OUT)/logs/$(2)_trunk_layers.txt; [ $$status -le 1 ] || { echo "the trunk-layers script could not run on $(1)"; exit 1; }
endef

# scripts/route_opens.py on a routed database; the third argument may limit it to the nets of a settings file
define opens_report
	@OPENS_DB=$(1) OPENS_REPORT=$(OUT)/logs/$(2)_opens.txt OPENS_SETTINGS=$(3) \
	  openroad -no_init -exit -python scripts/route_opens.py > $(OUT)/logs/$(2)_opens.log 2>&1 || \
	  { tail -5 $(OUT)/logs/$(2)_opens.log; echo "$(1) has open nets or could not be checked"; exit 1; }; \
	  tail -1 $(OUT)/logs/$(2)_opens.log
endef

$(OUT)/trunk.hash: FORCE
	$(call stamp,flow/trunk.tcl flow/trunk_nets.tcl flow/setup.tcl scripts/trunk_layers.json,)

$(OUT)/5_trunk.odb: $(OUT)/5_cts.odb $(OUT)/trunk.hash
	$(call run,5_trunk,$(OPENROAD) flow/trunk.tcl)
	$(call trunk_report,$@,5_trunk)
	$(call opens_report,$@,5_trunk,scripts/trunk_layers.json)

trunk: $(OUT)/5_trunk.odb

# Insertion delay, skew and slew of the tree, one session per corner. CLOCK_DB may name a later checkpoint.
CLOCK_DB ?= $(OUT)/5_cts.odb
CLOCK_OUT ?= $(OUT)
clock_report = env CORNER=$(1) CLOCK_DB=$(CLOCK_DB) REPORT=$(CLOCK_OUT)/clock_$(1).rpt $(OPENROAD) scripts/clock_report.tcl

clock-report: $(CLOCK_DB)
	$(call run,clock_report_ss,$(call clock_report,ss))
	$(call run,clock_report_tt,$(call clock_report,tt))
	$(call run,clock_report_ff,$(call clock_report,ff))
	@cat $(CLOCK_OUT)/clock_ss.rpt $(CLOCK_OUT)/clock_tt.rpt $(CLOCK_OUT)/clock_ff.rpt

# The report must fail on each bad input in tests/cases, with the reason it gives for that input. This target passes
# only when every case failed for its own reason, so a report that crashes or skips a case fails it.
CLOCK_BAD := $(OUT)/clock_bad
clock-report-bad: $(CLOCK_DB)
	@mkdir -p $(CLOCK_BAD)
	env CLOCK_DB=$(CLOCK_DB) $(OPENROAD) tests/cases/clock_sram_cut.tcl > $(CLOCK_BAD)/cut.log 2>&1 || { tail $(CLOCK_BAD)/cut.log; exit 1; }
	@expect_failure() { \
	  name=$$1; reason=$$2; shift 2; \
	  if env "$$@" REPORT=$(CLOCK_BAD)/$$name.rpt $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_BAD)/$$name.log 2>&1; then \
	    echo "clock report passed the bad input $$name"; exit 1; \
	  elif ! grep -qF "$$reason" $(CLOCK_BAD)/$$name.log; then \
	    tail -5 $(CLOCK_BAD)/$$name.log; echo "clock report failed $$name without '$$reason'"; exit 1; \
	  else echo "clock report failed $$name, as expected: $$reason"; fi; }; \
	expect_failure sram_cut "FAIL SRAM clock pin u_data_ram2.u_macro/clk1 is not connected" \
	  CORNER=ss CLOCK_DB=$(CLOCK_BAD)/sram_cut.odb && \
	expect_failure stray_clock "FAIL clock stray reaches no register" \
	  CORNER=ss CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=tests/cases/clock_stray.sdc && \
	expect_failure no_corner "name one corner in CORNER" \
	  CORNER=typical CLOCK_DB=$(CLOCK_DB)
