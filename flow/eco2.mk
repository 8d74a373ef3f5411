# ECO 2 on release 1.3's final database: make eco2-src, eco2-synth (the ECO stage itself follows in this file)

.PHONY: eco2-src eco2-synth

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))

# ECO 1's patches first, then ECO 2's, each hunk exactly where it was written
$(ECO2)/src.hash: FORCE
	$(call stamp,$(ECO1_PATCHES) $(ECO2_PATCHES) $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py),)

$(ECO2_SRC)/rtl/magpie_l2.sv: $(ECO2)/src.hash
	$(call eco1_apply,$(ECO2_SRC),$(ECO1_PATCHES) $(ECO2_PATCHES))

eco2-src: $(ECO2_SRC)/rtl/magpie_l2.sv

# synthesis of the patched copy, with the base's script and settings
$(ECO2)/synth.hash: FORCE
	$(call stamp,flow/synth.tcl flow/cells_by_unit.py $(SDC) $(ECO1_PATCHES) $(ECO2_PATCHES) $(RTL),$(TOP))

$(ECO2)/1_synth.v: $(ECO2)/synth.hash $(KIT)/kit.hash $(ECO2_SRC)/rtl/magpie_l2.sv
	$(call run,eco2_synth,env OUT=$(ECO2) RTL="$(ECO2_RTL)" yosys -q -c flow/synth.tcl)
	python3 flow/cells_by_unit.py $(ECO2)/synth_stat.json $(TOP) $(ECO2)/cells_by_unit.txt | tail -1

eco2-synth: $(ECO2)/1_synth.v

# ECO 2 stage on release 1.3's final database: make eco2-start, eco2-cones, eco2, eco2-gds, eco2-views
#
# The start database is read, never rebuilt: it is hashed into the stamps but is no prerequisite, so that no ECO
# target can start the releases' flow over. Build it first with make eco1. After the patch the stage runs ECO 1's
# own sizing, routing, timing rounds, fill and final steps in its own folder.
.PHONY: eco2-start eco2-cones eco2-patch eco2-size eco2-route eco2 eco2-gds eco2-views eco2-image

ECO2_START := $(ECO1)/7_final.odb
ECO2_OPENROAD := env OUT=$(ECO2) FLOW_CORNERS="$(LATE_CORNERS)" $(OPENROAD)

define eco2_run
	@mkdir -p $(ECO2)/logs
	@echo "$(1)"
	@start=$$(date +%s); $(2) > $(ECO2)/logs/$(1).log 2>&1 || { tail -40 $(ECO2)/logs/$(1).log; \
	  echo "$(1) failed, see $(ECO2)/logs/$(1).log"; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO2)/logs/times.txt
endef

# netlist, places and nets of the start database
$(ECO2)/start.hash: FORCE
	@test -f $(ECO2_START) || { echo "no $(ECO2_START): build release 1.3's database first (make eco1)"; exit 1; }
	$(call stamp,flow/eco1_start.tcl flow/setup.tcl $(ECO2_START),)

$(ECO2)/start/places.tsv: $(ECO2)/start.hash
	@mkdir -p $(ECO2)/start
	$(call eco2_run,eco2_start,env ECO1_START=$(ECO2_START) ECO1_DUMP=$(ECO2)/start $(ECO2_OPENROAD) flow/eco1_start.tcl)

eco2-start: $(ECO2)/start/places.tsv

# the patch: replaced gates, dead logic and chains, checked against the patched synthesis by random simulation
$(ECO2)/cones.hash: FORCE | $(ECO2)/1_synth.v
	$(call stamp,flow/eco2_patch.py flow/eco1_cones.py flow/eco2_logic.json $(ECO1)/1_synth.v $(ECO1)/scan_chains.json \
	  $(ECO2)/1_synth.v $(ECO1_LIBERTY),)

# The patched synthesis is hashed rather than a prerequisite by date, since a change to the bench alone writes it
# again with the same text.
$(ECO2)/eco2_patch.json $(ECO2)/scan_chains.json &: $(ECO2)/start/places.tsv $(ECO2)/cones.hash | $(ECO2)/1_synth.v
	$(call eco2_run,eco2_cones,python3 flow/eco2_patch.py --base $(ECO1)/1_synth.v --eco $(ECO2)/1_synth.v \
	  --start $(ECO2)/start/7_final.v --places $(ECO2)/start/places.tsv --liberty $(ECO1_LIBERTY) \
	  --logic flow/eco2_logic.json --chains $(ECO1)/scan_chains.json --out $(ECO2)/eco2_patch.json \
	  --chains-out $(ECO2)/scan_chains.json)
	@tail -4 $(ECO2)/logs/eco2_cones.log

eco2-cones: $(ECO2)/eco2_patch.json

$(ECO2)/1_synth.sdc: $(SDC)
	@mkdir -p $(ECO2)
	cp $< $@

# patch on a copy of the start database, placed and globally routed
$(ECO2)/patch.hash: FORCE
	$(call stamp,flow/eco2_patch.tcl flow/eco1.tcl flow/trunk_nets.tcl flow/setup.tcl scripts/trunk_layers.json \
	  $(ECO2_START),)

$(ECO2)/6_patch.odb: $(ECO2)/eco2_patch.json $(ECO2)/patch.hash
	$(call eco2_run,6_patch,env ECO2_START=$(ECO2_START) ECO2_PATCH=$(ECO2)/eco2_patch.json ECO2_OUT=$@ \
	  $(ECO2_OPENROAD) flow/eco2_patch.tcl)
	@grep -E "^(ECO|stale nets|dead cells|replaced|scan chain|fill)" $(ECO2)/logs/6_patch.log

eco2-patch: $(ECO2)/6_patch.odb

# ECO 1's sizing, route, timing rounds and fill, on this stage's folder
$(ECO2)/size.hash: FORCE
	$(call stamp,flow/eco1_size.tcl flow/eco1.tcl flow/trunk_nets.tcl flow/setup.tcl scripts/trunk_layers.json,)

$(ECO2)/6_size.odb: $(ECO2)/6_patch.odb $(ECO2)/1_synth.sdc $(ECO2)/size.hash
	$(call eco2_run,6_size,env ECO1_IN=$< ECO1_OUT=$@ $(ECO2_OPENROAD) flow/eco1_size.tcl)
	@grep -E "^(pass|new drivers|ECO|stale nets)" $(ECO2)/logs/6_size.log

eco2-size: $(ECO2)/6_size.odb

$(ECO2)/route.hash: FORCE
	$(call stamp,flow/eco1_route.tcl flow/eco1.tcl flow/diode_sides.tcl flow/route_checks.tcl flow/trunk_nets.tcl \
	  flow/setup.tcl scripts/trunk_layers.json,)

$(ECO2)/6_route.odb: $(ECO2)/6_size.odb $(ECO2)/route.hash
	$(call eco2_run,6_route,env ECO1_IN=$< ECO1_OUT=$@ $(ECO2_OPENROAD) flow/eco1_route.tcl)
	@grep -E "^(routing|diodes|ECO 1 route)" $(ECO2)/logs/6_route.log
	@$(TRUNK_LAYERS) $@ scripts/trunk_layers.json > $(ECO2)/logs/6_route_trunk_layers.txt 2>&1; status=$$?; \
	  tail -1 $(ECO2)/logs/6_route_trunk_layers.txt; [ $$status -le 1 ] || { echo "the trunk-layers script could not run on $@"; exit 1; }
	@OPENS_DB=$@ OPENS_REPORT=$(ECO2)/logs/6_route_opens.txt openroad -no_init -exit -python scripts/route_opens.py \
	  > $(ECO2)/logs/6_route_opens.log 2>&1 || { tail -5 $(ECO2)/logs/6_route_opens.log; echo "$@ has open nets or could not be checked"; exit 1; }; \
	  tail -1 $(ECO2)/logs/6_route_opens.log

eco2-route: $(ECO2)/6_route.odb

$(ECO2)/touch.hash: FORCE
	$(call stamp,flow/eco1.sh flow/eco1_repair.tcl flow/eco1_route.tcl flow/eco1_fill.tcl flow/eco1.tcl flow/eco.tcl \
	  flow/diode_sides.tcl flow/route_checks.tcl flow/trunk_nets.tcl flow/setup.tcl scripts/trunk_layers.json \
	  scripts/trunk_layers.py scripts/route_opens.py,$(LATE_CORNERS))

$(ECO2)/6_touch.odb: $(ECO2)/6_route.odb $(ECO2)/1_synth.sdc $(ECO2)/touch.hash
	$(call eco2_run,6_touch,env OUT=$(ECO2) FLOW_CORNERS="$(LATE_CORNERS)" bash flow/eco1.sh)
	@grep -E "setup WNS|round|no miss|goes on|6_touch.odb|fill restored" $(ECO2)/logs/6_touch.log

$(ECO2)/final.hash: FORCE
	$(call stamp,flow/final.tcl flow/trunk_nets.tcl flow/setup.tcl,)

$(ECO2)/7_final.odb: $(ECO2)/6_touch.odb $(ECO2)/final.hash
	$(call eco2_run,7_final,$(ECO2_OPENROAD) flow/final.tcl)
	@grep -E "^(routed|final):" $(ECO2)/logs/7_final.log

eco2: $(ECO2)/7_final.odb

$(ECO2)/gds.hash: FORCE
	$(call stamp,flow/gds.py $(GDS_LEFS),$(GDS_CELLS))

$(ECO2)/7_final.gds: $(ECO2)/7_final.odb $(ECO2)/gds.hash
	$(call eco2_run,7_gds,$(PYTHON_EXE) flow/gds.py --def $(ECO2)/7_final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $@)

eco2-gds: $(ECO2)/7_final.gds

eco2-views: $(ECO2)/7_final.gds
	$(MAKE) --no-print-directory views VIEWS_DB=$(ECO2)/7_final.odb VIEWS_OUT=$(ECO2)/views

# layout pictures of the ECO database, the new cells highlighted
eco2-image: $(ECO2)/7_final.odb
	QT_QPA_PLATFORM=offscreen ECO1_DB=$< ECO1_FILL=$(ECO2)/6_patch_fill.tsv ECO1_IMAGE=runs/eco2_final.png \
	  ECO1_IMAGE_DETAIL=runs/eco2_detail.png openroad -no_init -gui flow/eco1_image.tcl > $(ECO2)/logs/image.log 2>&1
	@grep "cells marked" $(ECO2)/logs/image.log

# The bad logic file puts a buffer where the inverter of bit 0's flip belongs, which the simulation must refuse.
.PHONY: eco2-patch-bad
eco2-patch-bad: $(ECO2)/start/places.tsv | $(ECO2)/1_synth.v
	@python3 flow/eco2_patch.py --base $(ECO1)/1_synth.v --eco $(ECO2)/1_synth.v --start $(ECO2)/start/7_final.v \
	  --places $(ECO2)/start/places.tsv --liberty $(ECO1_LIBERTY) --logic tests/cases/eco2_logic_bad.json \
	  --chains $(ECO1)/scan_chains.json --out $(ECO2)/patch_bad.json --chains-out $(ECO2)/scan_chains_bad.json \
	  > $(ECO2)/patch_bad.log 2>&1; status=$$?; tail -1 $(ECO2)/patch_bad.log; \
	  if [ $$status -eq 1 ] && grep -q "^the patched database differs from the patched netlist at" $(ECO2)/patch_bad.log; then \
	    echo "the buffer in place of the inverter was refused, as expected"; \
	  else echo "the bad logic file was not refused by the simulation (status $$status)"; exit 1; fi
