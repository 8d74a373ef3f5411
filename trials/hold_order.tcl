# Trial, not a flow stage: the touch-up round's repair with the SDC read before or after the SPEFs, to count the
# cells that the order changes. Its result is recorded in runs/closure_timing.rst (hold at ff, trial of the order).
#
#   KIT=build/kit OUT=build/magpie_l2 FLOW_CORNERS="ss tt ff" TRIAL_IN=build/magpie_l2/6_eco.odb \
#     TRIAL_ORDER=sdc_first openroad -no_init -exit trials/hold_order.tcl
#
# TRIAL_ORDER is sdc_first (the flow as it stands) or spef_first. The repair is the touch-up round's, with its
# margins, on placement estimates of the touched nets. Nothing is written.
source [file dirname [info script]]/../flow/setup.tcl
fconfigure stdout -buffering line

proc read_constraints {} {
    read_sdc_strict $::out/1_synth.sdc
    source $::platform/setRC.tcl
    set_propagated_clock [all_clocks]
}

proc report_port_hold {label} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set hold [sta::worst_slack -min]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts [format "%s: setup WNS %.3f ns, hold WNS %.3f ns" $label [sta::worst_slack -max] $hold]
    report_checks -path_delay min -from [get_ports {fab_snp_opcode[2]}] -format end -digits 4
}

# database and parasitics
read_db $::env(TRIAL_IN)
exclude_cells
set ::clock_tree_built 1
set stem [file rootname $::env(TRIAL_IN)]
if {$::env(TRIAL_ORDER) eq "sdc_first"} {
    read_constraints
}
foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
}
if {$::env(TRIAL_ORDER) eq "spef_first"} {
    read_constraints
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
report_port_hold "before repair"

# touch-up repair
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
remove_fillers
global_route -start_incremental
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__df*}]
est::set_parasitics_src placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_margin [sta::time_ui_sta 0.2]
set hold_margin [sta::time_ui_sta 0.05]
rsz::repair_setup $setup_margin 1.0 10000 -1 1 0 0 "" "" 1 0 0 0 1 0 0 0
unset_case_analysis [get_ports {scan_en test_mode}]
rsz::repair_hold $setup_margin $hold_margin 0 0.2 10000 -1 0 0
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_port_hold "after repair"

# cells added or resized
set added [dict create]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        dict incr added $master
    } elseif {[dict get $before $name] ne $master} {
        incr resized
    }
}
puts "added: [dict size $added] masters, [tcl::mathop::+ 0 {*}[dict values $added]] cells: $added"
puts "resized: $resized"
