# ECO 1 on release 1.2's final database: make eco1-src, eco1-synth (the ECO stage itself follows in this file)

.PHONY: eco1-src eco1-synth eco1-patch-bad

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))

# The patches are applied to a copy of rtl/, tb/ and model/. A hunk that needs fuzz or an offset stops the copy,
# so a patch never lands anywhere but where it was written.
define eco1_apply
	@rm -rf $(1).partial
	@mkdir -p $(1).partial
	@cp -r rtl tb model $(1).partial/
	@for patch in $(2); do \
	  (cd $(1).partial && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) > $(1).partial/patch.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -Eq 'offset|fuzz|FAILED|reject|malformed|Only garbage' $(1).partial/patch.log; then \
	    cat $(1).partial/patch.log; echo "$$patch does not apply cleanly"; exit 1; fi; \
	  echo "$$patch applied"; \
	done
	@rm -rf $(1) && mv $(1).partial $(1)
endef

$(ECO1)/src.hash: FORCE
	$(call stamp,$(ECO1_PATCHES) $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py),)

$(ECO1_SRC)/rtl/magpie_l2.sv: $(ECO1)/src.hash
	$(call eco1_apply,$(ECO1_SRC),$(ECO1_PATCHES))

eco1-src: $(ECO1_SRC)/rtl/magpie_l2.sv

# tests/cases/eco_stale.patch was written against lines that the frozen RTL does not hold, so it must not apply
eco1-patch-bad:
	@$(MAKE) --no-print-directory eco1-apply-case ECO1_CASE_PATCHES=tests/cases/eco_stale.patch > $(ECO1)/patch_bad.log 2>&1; \
	  status=$$?; if [ $$status -ne 0 ] && grep -q "does not apply cleanly" $(ECO1)/patch_bad.log; then \
	    echo "the stale patch was refused, as expected"; \
	  else cat $(ECO1)/patch_bad.log; echo "the stale patch was not refused (status $$status)"; exit 1; fi

.PHONY: eco1-apply-case
eco1-apply-case:
	@mkdir -p $(ECO1)
	$(call eco1_apply,$(ECO1)/case,$(ECO1_CASE_PATCHES))

# synthesis of the patched copy, with the base's script and settings
$(ECO1)/synth.hash: FORCE
	$(call stamp,flow/synth.tcl flow/cells_by_unit.py $(SDC) $(ECO1_PATCHES) $(RTL),$(TOP))

$(ECO1)/1_synth.v: $(ECO1)/synth.hash $(KIT)/kit.hash $(ECO1_SRC)/rtl/magpie_l2.sv
	$(call run,eco1_synth,env OUT=$(ECO1) RTL="$(ECO1_RTL)" yosys -q -c flow/synth.tcl)
	python3 flow/cells_by_unit.py $(ECO1)/synth_stat.json $(TOP) $(ECO1)/cells_by_unit.txt | tail -1

eco1-synth: $(ECO1)/1_synth.v

# ECO 1 stage on release 1.2's final database: make eco1-cones, eco1, eco1-gds, eco1-views, eco1-checks
#
# The start database is read, never rebuilt: it is hashed into the stamps but is no prerequisite, so that no ECO
# target can start the release flow over. Build it first with make final.
.PHONY: eco1-start eco1-cones eco1-patch eco1-size eco1-route eco1 eco1-gds eco1-views eco1-checks eco1-image

ECO1_START := build/magpie_l2/7_final.odb
ECO1_OPENROAD := env OUT=$(ECO1) FLOW_CORNERS="$(LATE_CORNERS)" $(OPENROAD)
ECO1_LIBERTY := $(KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib $(wildcard $(KIT)/sky130_sram_*.lib)

# Runs one tool into its log in the ECO's folder and shows the log's end if it fails.
define eco1_run
	@mkdir -p $(ECO1)/logs
	@echo "$(1)"
	@start=$$(date +%s); $(2) > $(ECO1)/logs/$(1).log 2>&1 || { tail -40 $(ECO1)/logs/$(1).log; \
	  echo "$(1) failed, see $(ECO1)/logs/$(1).log"; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO1)/logs/times.txt
endef

# netlist, places and nets of the start database
$(ECO1)/start.hash: FORCE
	@test -f $(ECO1_START) || { echo "no $(ECO1_START): build the release database first (make final)"; exit 1; }
	$(call stamp,flow/eco1_start.tcl flow/setup.tcl $(ECO1_START),)

$(ECO1)/start/places.tsv: $(ECO1)/start.hash
	@mkdir -p $(ECO1)/start
	$(call eco1_run,eco1_start,env ECO1_START=$(ECO1_START) ECO1_DUMP=$(ECO1)/start $(ECO1_OPENROAD) flow/eco1_start.tcl)

eco1-start: $(ECO1)/start/places.tsv

# the patch: changed registers, their cones cut at nets that the database has, dead gates, the new flop's place,
# clock, reset and scan position, and the chain list with it
$(ECO1)/cones.hash: FORCE
	$(call stamp,flow/eco1_cones.py flow/eco1_logic.v scripts/trunk_layers.json $(OUT)/1_synth.v $(OUT)/scan_chains.json \
	  $(ECO1_LIBERTY),)

$(ECO1)/eco1_cones.json $(ECO1)/scan_chains.json &: $(ECO1)/1_synth.v $(ECO1)/start/places.tsv $(ECO1)/cones.hash
	$(call eco1_run,eco1_cones,python3 flow/eco1_cones.py --base $(OUT)/1_synth.v --eco $(ECO1)/1_synth.v \
	  --start $(ECO1)/start/7_final.v --places $(ECO1)/start/places.tsv --liberty $(ECO1_LIBERTY) \
	  --logic flow/eco1_logic.v --chains $(OUT)/scan_chains.json --trunk scripts/trunk_layers.json --out $(ECO1)/eco1_cones.json \
	  --chains-out $(ECO1)/scan_chains.json)
	@tail -7 $(ECO1)/logs/eco1_cones.log

eco1-cones: $(ECO1)/eco1_cones.json

# The stages time the ECO database with the release's constraints.
$(ECO1)/1_synth.sdc: $(SDC)
	@mkdir -p $(ECO1)
	cp $< $@

# patch on a copy of the start database, placed and globally routed
$(ECO1)/patch.hash: FORCE
	$(call stamp,flow/eco1_patch.tcl flow/eco1.tcl flow/trunk_nets.tcl flow/setup.tcl scripts/trunk_layers.json \
	  $(ECO1_START),)

$(ECO1)/6_patch.odb: $(ECO1)/eco1_cones.json $(ECO1)/patch.hash
	$(call eco1_run,6_patch,env ECO1_START=$(ECO1_START) ECO1_PATCH=$(ECO1)/eco1_cones.json ECO1_OUT=$@ \
	  $(ECO1_OPENROAD) flow/eco1_patch.tcl)
	@grep -E "^(ECO|stale nets|dead gates|new flop|fill)" $(ECO1)/logs/6_patch.log

eco1-patch: $(ECO1)/6_patch.odb

# the new drivers sized for their placed wires, with new guides
$(ECO1)/size.hash: FORCE
	$(call stamp,flow/eco1_size.tcl flow/eco1.tcl flow/trunk_nets.tcl flow/setup.tcl scripts/trunk_layers.json,)

$(ECO1)/6_size.odb: $(ECO1)/6_patch.odb $(ECO1)/1_synth.sdc $(ECO1)/size.hash
	$(call eco1_run,6_size,env ECO1_IN=$< ECO1_OUT=$@ $(ECO1_OPENROAD) flow/eco1_size.tcl)
	@grep -E "^(pass|new drivers|ECO|stale nets)" $(ECO1)/logs/6_size.log

eco1-size: $(ECO1)/6_size.odb

# detailed route of the patch, with the trunk-layers script and the opens check on its database
$(ECO1)/route.hash: FORCE
	$(call stamp,flow/eco1_route.tcl flow/eco1.tcl flow/diode_sides.tcl flow/route_checks.tcl flow/trunk_nets.tcl \
	  flow/setup.tcl scripts/trunk_layers.json,)

$(ECO1)/6_route.odb: $(ECO1)/6_size.odb $(ECO1)/route.hash
	$(call eco1_run,6_route,env ECO1_IN=$< ECO1_OUT=$@ $(ECO1_OPENROAD) flow/eco1_route.tcl)
	@grep -E "^(routing|diodes|ECO 1 route)" $(ECO1)/logs/6_route.log
	@$(TRUNK_LAYERS) $@ scripts/trunk_layers.json > $(ECO1)/logs/6_route_trunk_layers.txt 2>&1; status=$$?; \
	  tail -1 $(ECO1)/logs/6_route_trunk_layers.txt; [ $$status -le 1 ] || { echo "the trunk-layers script could not run on $@"; exit 1; }
	@OPENS_DB=$@ OPENS_REPORT=$(ECO1)/logs/6_route_opens.txt openroad -no_init -exit -python scripts/route_opens.py \
	  > $(ECO1)/logs/6_route_opens.log 2>&1 || { tail -5 $(ECO1)/logs/6_route_opens.log; echo "$@ has open nets or could not be checked"; exit 1; }; \
	  tail -1 $(ECO1)/logs/6_route_opens.log

eco1-route: $(ECO1)/6_route.odb

# timing rounds on extracted parasitics, then the start database's fill back in place (flow/eco1.sh)
$(ECO1)/touch.hash: FORCE
	$(call stamp,flow/eco1.sh flow/eco1_repair.tcl flow/eco1_route.tcl flow/eco1_fill.tcl flow/eco1.tcl flow/eco.tcl \
	  flow/diode_sides.tcl flow/route_checks.tcl flow/trunk_nets.tcl flow/setup.tcl scripts/trunk_layers.json \
	  scripts/trunk_layers.py scripts/route_opens.py,$(LATE_CORNERS))

$(ECO1)/6_touch.odb: $(ECO1)/6_route.odb $(ECO1)/1_synth.sdc $(ECO1)/touch.hash
	$(call eco1_run,6_touch,env OUT=$(ECO1) FLOW_CORNERS="$(LATE_CORNERS)" bash flow/eco1.sh)
	@grep -E "setup WNS|round|no miss|goes on|6_touch.odb|fill restored" $(ECO1)/logs/6_touch.log

# fill, supplies, DEF and the flow's own timing, by the release's final stage
$(ECO1)/final.hash: FORCE
	$(call stamp,flow/final.tcl flow/trunk_nets.tcl flow/setup.tcl,)

$(ECO1)/7_final.odb: $(ECO1)/6_touch.odb $(ECO1)/final.hash
	$(call eco1_run,7_final,$(ECO1_OPENROAD) flow/final.tcl)
	@grep -E "^(routed|final):" $(ECO1)/logs/7_final.log

eco1: $(ECO1)/7_final.odb

$(ECO1)/gds.hash: FORCE
	$(call stamp,flow/gds.py $(GDS_LEFS),$(GDS_CELLS))

$(ECO1)/7_final.gds: $(ECO1)/7_final.odb $(ECO1)/gds.hash
	$(call eco1_run,7_gds,$(PYTHON_EXE) flow/gds.py --def $(ECO1)/7_final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $@)

eco1-gds: $(ECO1)/7_final.gds

eco1-views: $(ECO1)/7_final.gds
	$(MAKE) --no-print-directory views VIEWS_DB=$(ECO1)/7_final.odb VIEWS_OUT=$(ECO1)/views

# the trunk-layers script, the opens check and the scan shift simulation on the ECO's final database
eco1-checks: $(ECO1)/7_final.odb $(ECO1)/scan_chains.json
	@$(TRUNK_LAYERS) $(ECO1)/7_final.odb scripts/trunk_layers.json > $(ECO1)/logs/7_final_trunk_layers.txt 2>&1; \
	  status=$$?; tail -1 $(ECO1)/logs/7_final_trunk_layers.txt; [ $$status -eq 0 ]
	@OPENS_DB=$(ECO1)/7_final.odb OPENS_REPORT=$(ECO1)/logs/7_final_opens.txt \
	  openroad -no_init -exit -python scripts/route_opens.py > $(ECO1)/logs/7_final_opens.log 2>&1; \
	  status=$$?; tail -1 $(ECO1)/logs/7_final_opens.log; [ $$status -eq 0 ]
	python3 scripts/scan_shift.py $(ECO1)/7_final.odb $(ECO1)/scan_chains.json $(ECO1)/scan_shift

# layout pictures of the ECO database, the new cells highlighted and their output nets drawn
.PHONY: eco1-image
eco1-image: $(ECO1)/7_final.odb
	QT_QPA_PLATFORM=offscreen ECO1_DB=$< ECO1_FILL=$(ECO1)/6_patch_fill.tsv ECO1_IMAGE=runs/eco1_final.png \
	  ECO1_IMAGE_DETAIL=runs/eco1_detail.png openroad -no_init -gui flow/eco1_image.tcl > $(ECO1)/logs/image.log 2>&1
	@grep "cells marked" $(ECO1)/logs/image.log
