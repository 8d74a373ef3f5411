# Global routing: layer budget and timing repair on global-route parasitics. Antenna repair follows in a session of
# its own (flow/antennas.tcl).
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk_nets.tcl

read_db $out/5_trunk.odb
exclude_cells
set ::clock_tree_built 1
read_sdc_strict $out/1_synth.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# conb_1 beside some cells breaks npc.2 in the deck, so it keeps one site clear on each side through every
# legalization of this session.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# layers
# The trunk nets already have their wires from the trunk stage. They are routed globally here like every other net,
# so that their guides take up capacity and the repair estimates their wire, and the detailed route keeps their
# wires (flow/route.tcl). Signals stay on met1 to met4. The clock nets keep the layers and the non-default rule of the clock stage. The
# adjustments reserve part of each layer for the detailed router, most on met1 where the cell pins and rails sit.
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_nets [trunk::nets]
set trunk_pins [trunk::pins $trunk_nets]
if {[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] ne "met4"} {
    error "signal routing must end on met4"
}
puts "clock layers: [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] to\
    [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]"

# global route
# Without -allow_congestion the router stops on any overflow that its iterations leave.
set congestion $out/6_groute_congestion.rpt
file delete -force $congestion
global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose

# repair on global-route parasitics
# Setup is repaired in the functional mode with the test inputs held low, hold with them free so that the shift
# paths count, as in placement. Flops keep their size, because resizing one retimes every clock sink. The margins
# leave room for what detailed routing and the antenna diodes cost. The repair ends with a full route of every net,
# since an incremental route left five cells over capacity at the south row's port-0 edge where the full route had
# none.
set flops [get_lib_cells {*/sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__df*}]
proc report_figures {label} {
    set setup [sta::worst_slack -max -corner ss]
    set total [sta::total_negative_slack -max -corner ss]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set hold [sta::worst_slack -min]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "%s: setup WNS at ss %.3f ns, TNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations" \
        $label $setup $total $hold $slews $caps]
    return [expr {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0}]
}

# Run release-4 repaired to +0.091 ns on the repair's own incremental routes and read -0.283 ns after the full
# route that followed, so the repair runs again on the full route's parasitics, up to three passes, until that
# route shows no miss and 0.1 ns of setup slack at ss for the antenna diodes and detailed routing. Slew and
# capacitance get wide margins: nets that global routing left at 0.92 to 1.09 ns read 1.12 to 1.22 ns on the
# routed database's extraction in run release-4 (buf_4 drivers of 550 to 780 um nets), and 267 pins missed the
# 1.0 ns limit at ss.
estimate_parasitics -global_routing
set pass 0
while {1} {
    set missed [report_figures [expr {$pass ? "after repair pass $pass" : "global route"}]]
    if {$pass == 3 || (!$missed && [sta::worst_slack -max -corner ss] >= 0.1)} {
        break
    }
    incr pass
    global_route -start_incremental
    set_dont_use $flops
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 40 -cap_margin 30
    unset_dont_use $flops
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 0.15 -repair_tns 100
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 0.05
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    file delete -force $congestion
    global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose
    estimate_parasitics -global_routing
}

# The antenna repair runs in a session of its own on this database. In run release-5's global-route stage it ran
# in this session and its incremental routes, with the trunk rule lifted, laid met1 and met2 guide runs of up to
# 200 um on three trunk nets, which the detailed router then followed; the same repair in a session of its own on the
# database written here laid none (runs/closure_trunk.rst).
trunk::check_pins $trunk_pins $trunk_nets "global route"
write_db $out/6_groute_repair.odb
