# Routing, final database and GDS: make groute, route, final, gds

.PHONY: groute route final gds gds-bad route-check-bad

# global route and timing repair
# Stages after the tree repair hold at tt too, since sign-off checks it there.
LATE_CORNERS := ss tt ff

$(OUT)/groute.hash: FORCE
	$(call stamp,flow/groute.tcl flow/trunk_nets.tcl flow/setup.tcl,$(LATE_CORNERS))

$(OUT)/6_groute_repair.odb: $(OUT)/5_trunk.odb $(OUT)/groute.hash
	$(call run,6_groute,env FLOW_CORNERS="$(LATE_CORNERS)" $(OPENROAD) flow/groute.tcl)

# antenna repair, in a session of its own on the global-route database
$(OUT)/antennas.hash: FORCE
	$(call stamp,flow/antennas.tcl flow/trunk_nets.tcl flow/setup.tcl,$(LATE_CORNERS))

$(OUT)/6_groute.odb: $(OUT)/6_groute_repair.odb $(OUT)/antennas.hash
	$(call run,6_antennas,env FLOW_CORNERS="$(LATE_CORNERS)" $(OPENROAD) flow/antennas.tcl)

groute: $(OUT)/6_groute.odb

# detailed route, with the trunk-layers script and the opens check on its database
$(OUT)/route.hash: FORCE
	$(call stamp,flow/route.tcl flow/route_checks.tcl flow/trunk_nets.tcl flow/setup.tcl,)

$(OUT)/6_route.odb: $(OUT)/6_groute.odb $(OUT)/route.hash
	$(call run,6_route,$(OPENROAD) flow/route.tcl)
	$(call trunk_report,$@,6_route)
	$(call opens_report,$@,6_route,)

route: $(OUT)/6_route.odb

# filler, supplies and the DEF for streaming, on the database after the ECO and touch-up rounds
$(OUT)/final.hash: FORCE
	$(call stamp,flow/final.tcl flow/trunk_nets.tcl flow/setup.tcl,)

$(OUT)/7_final.odb: $(OUT)/6_touch.odb $(OUT)/final.hash
	$(call run,7_final,$(OPENROAD) flow/final.tcl)

final: $(OUT)/7_final.odb

# GDS, with the kit's cell and SRAM layouts read in place
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(wildcard $(KIT)/sky130_sram_*.lef)
GDS_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(OUT)/gds.hash: FORCE
	$(call stamp,flow/gds.py $(GDS_LEFS),$(GDS_CELLS))

$(OUT)/7_final.gds: $(OUT)/7_final.odb $(OUT)/gds.hash
	$(call run,7_gds,$(PYTHON_EXE) flow/gds.py --def $(OUT)/7_final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $@)

gds: $(OUT)/7_final.gds

# The case's vias are all defined in the technology LEF, which this run leaves out, so the GDS loses them and
# gds.py must fail on the via count. Any other outcome, a crash included, fails the target.
gds-bad:
	@mkdir -p $(OUT)/logs
	@$(PYTHON_EXE) flow/gds.py --def tests/cases/gds_lost_vias.def --top lost_vias \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  --out $(OUT)/lost_vias.gds > $(OUT)/logs/gds_bad.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "does not hold every via" $(OUT)/logs/gds_bad.log; then \
	    echo "gds.py failed the stream without the technology LEF, as expected"; \
	  else cat $(OUT)/logs/gds_bad.log; echo "gds.py did not fail on lost vias (status $$status)"; exit 1; fi

# The case has one net without a wire and a router report with one marker, so the routing check must fail on both.
route-check-bad:
	@mkdir -p $(OUT)/logs
	@CHECK_DEF=tests/cases/route_unrouted.def CHECK_DRC=tests/cases/route_drc_bad.rpt \
	  $(OPENROAD) flow/route_checks.tcl > $(OUT)/logs/route_check_bad.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "routing: 1 router violations, 0 antenna violations, 1 unrouted nets" \
	    $(OUT)/logs/route_check_bad.log; then echo "the routing check failed the bad case, as expected"; \
	  else cat $(OUT)/logs/route_check_bad.log; echo "the routing check did not fail the bad case (status $$status)"; exit 1; fi
