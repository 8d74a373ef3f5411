# Timing ECO on the routed database: make eco (flow/eco.sh runs the rounds)

.PHONY: eco

$(OUT)/eco.hash: FORCE
	$(call stamp,flow/eco.tcl flow/eco.sh flow/route_checks.tcl flow/trunk_nets.tcl flow/setup.tcl scripts/trunk_layers.py scripts/trunk_layers.json scripts/route_opens.py,$(LATE_CORNERS))

$(OUT)/6_eco.odb: $(OUT)/6_route.odb $(OUT)/eco.hash
	$(call run,6_eco,env FLOW_CORNERS="$(LATE_CORNERS)" bash flow/eco.sh)

eco: $(OUT)/6_eco.odb

# Touch-up round after the ECO stage: repair and an incremental route of the touched nets (flow/touch.sh)
.PHONY: touch

$(OUT)/touch.hash: FORCE
	$(call stamp,flow/touch.tcl flow/diode_sides.tcl flow/touch.sh flow/eco.tcl flow/route_checks.tcl flow/trunk_nets.tcl flow/setup.tcl scripts/trunk_layers.py scripts/trunk_layers.json scripts/route_opens.py,$(LATE_CORNERS))

$(OUT)/6_touch.odb: $(OUT)/6_eco.odb $(OUT)/touch.hash
	$(call run,6_touch,env FLOW_CORNERS="$(LATE_CORNERS)" bash flow/touch.sh)

touch: $(OUT)/6_touch.odb
