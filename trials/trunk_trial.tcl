# Trial, not a flow stage: route the clock trunk nets again on a routed database, with a changed trunk rule or
# new global routes, to find why the detailed router lays met1 and met2 pieces on them. Its results are recorded in
# runs/closure_trunk.rst (the first three attempts).
#
#   KIT=build/kit OUT=build/magpie_l2 FLOW_CORNERS=ss TRIAL_IN=build/magpie_l2/6_touch.odb \
#     TRIAL_OUT=/some/folder/trial.odb TRIAL_MODE=spacing1 openroad -no_init -exit trials/trunk_trial.tcl
#   openroad -no_init -exit -python scripts/trunk_layers.py /some/folder/trial.odb scripts/trunk_layers.json
#
# TRIAL_MODE holds any of these words:
#   spacing1  the trunk rule keeps twice the width on met3 and met4 but takes the layers' own spacing
#   fresh     each trunk net's driver is disconnected and connected again inside the incremental global route
#   fullgr    a full global route of every net after the incremental one
# The database is written with the router's DRC report beside it. Nothing here changes the flow's results.
source [file dirname [info script]]/../flow/setup.tcl

read_db $::env(TRIAL_IN)
read_sdc $out/1_synth.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set mode $::env(TRIAL_MODE)
set output $::env(TRIAL_OUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set rule [$block findNonDefaultRule clock_trunk]
foreach name {met3 met4} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {[string match "*spacing1*" $mode]} {
        $layer_rule setSpacing [$layer getSpacing]
    }
    puts "$name trunk rule: width [ord::dbu_to_microns [$layer_rule getWidth]] um,\
        spacing [ord::dbu_to_microns [$layer_rule getSpacing]] um"
}

# the same layers and adjustments as the flow's routing stages
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
remove_fillers
global_route -start_incremental
set count 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
}
puts "trunk nets to route again: $count"
if {[string match "*fresh*" $mode]} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            set driver [$net getFirstOutput]
            $driver disconnect
            $driver connect $net
        }
    }
}
global_route -end_incremental
if {[string match "*fullgr*" $mode]} {
    global_route -congestion_iterations 30 -verbose
}
write_guides $output.guide
set_thread_count 4
detailed_route -output_drc $output.drc.rpt -verbose 1
puts "antenna check: [check_antennas]"
write_db $output
