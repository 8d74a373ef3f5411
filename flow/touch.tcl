# Touch-up ECO after the ECO stage: repair on extracted parasitics, then an incremental route of the touched nets
# As in the ECO stage, every untouched net keeps its wire; the round repairs the few misses that the ECO round leaves,
# with smaller margins. The round's database is checked for nets in pieces by flow/touch.sh.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk_nets.tcl

set input $::env(ECO_IN)
read_db $input
exclude_cells
set ::clock_tree_built 1
set block [ord::get_db_block]

# parasitics of the routed input
# Each corner is extracted in a session of its own (ECO_STEP=extract), because the extraction rewrites the wires
# that it reads and drops the router's patches. The repair session reads the SPEFs and keeps the database intact.
# The kit's OpenRCX rules give the slow, typical and fast interconnect. The technology LEF has no cut resistance,
# so the kit's figures per cut are set first.
set stem [file rootname $input]
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    set corner $::env(ECO_CORNER)
    set rules [dict get {ss max tt nom ff min} $corner]
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef ${stem}_$corner.spef.partial
    file rename -force ${stem}_$corner.spef.partial ${stem}_$corner.spef
    exit
}
foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
}

# constraints
# The SDC is read after the SPEFs, as sign-off reads it. The port delays count from the clock arrival of a
# reference register (at_mean_arrival), which the SDC computes when it is read; read before the SPEFs, it took the
# arrival without wires, and the ECO and touch-up rounds read hold at ff about 30 ps above sign-off's on port paths
# (runs/closure_timing.rst, hold at ff in the flow and in sign-off).
read_sdc_strict $out/1_synth.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# figures
# Setup is timed in the functional mode, hold with the test inputs free so that the shift paths count, at every
# corner loaded.
proc report_figures {label} {
    set setup [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set hold [sta::worst_slack -min]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    set slew_slack [sta::max_slew_check_slack]
    set slew_limit [sta::max_slew_check_limit]
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations,\
        worst slew %.3f ns against %.3f ns" $label $setup $total $hold $slews $caps \
        [expr {$slew_limit - $slew_slack}] $slew_limit]
    return [expr {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0}]
}
set output $::env(ECO_OUT)
set missed [report_figures "[file tail $input]"]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > ${stem}_setup.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_checks -path_delay min -group_path_count 5 -digits 3 > ${stem}_hold.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.rpt
if {!$missed || ([info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "figures")} {
    puts "[expr {$missed ? {misses} : {no miss}}] on [file tail $input], nothing repaired"
    exit
}

# layers
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# trunk nets and their pins as routed
set trunk_nets [trunk::nets]
set trunk_pins [trunk::pins $trunk_nets]

# cells as routed
# Each cell's master, place and nets are kept, so that the cells that repair adds, resizes or reconnects can be
# told from the rest.
proc cell_signature {inst} {
    set signature [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend signature [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $signature
}
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [cell_signature $inst]
}

# repair
# Flops keep their size, because resizing one moves its clock pin and retimes the tree. Slew and hold are
# repaired with the test inputs free, setup in the functional mode.
remove_fillers
global_route -start_incremental
set flops [get_lib_cells {*/sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__df*}]
set_dont_use $flops

# Nets into a pin of several shapes (RESET_B of the reset flops) are routed again from their guides below. With
# their old wires in place, the detailed router stopped on flops that the ECO had not touched (DRT-1231, no access
# point on RESET_B), where a routing window held a wire into the pin but none of its access points. Repair may change
# them like any other net. Holding them with dont_touch stopped repair in run release-4, with RSZ-3006 on a held
# driver that loads another net and ODB-0373 on a held net that setup repair wanted to connect.
set split_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET}} {
        continue
    }
    set split 0
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock] && [llength [[$iterm getMTerm] getMPins]] > 1} {
            set split 1
            break
        }
    }
    if {!$split} {
        continue
    }
    lappend split_nets [$net getName]
}
puts "nets into pins of several shapes: [llength $split_nets]"

# Every net that repair touches is estimated from its placement, every other net keeps its SPEF. On a routed
# database repair_timing would estimate from the detailed wires instead, which stops on nets whose antenna repair
# left them out of step with their guides (RSZ-0074). The repair commands under it are therefore called directly.
est::set_parasitics_src placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15

set_case_analysis 0 [get_ports {scan_en test_mode}]
# The margin covers the reroute of the repaired nets only.
set setup_margin [sta::time_ui_sta 0.2]
set hold_margin [sta::time_ui_sta 0.05]
# Buffer removal is left out, because removing a routed buffer stopped the repair with GRT-0703 (no segment at
# the pin) in the first trial with this margin.
rsz::repair_setup $setup_margin 1.0 10000 -1 1 0 0 "" "" 1 0 0 0 1 0 0 0
unset_case_analysis [get_ports {scan_en test_mode}]
rsz::repair_hold $setup_margin $hold_margin 0 0.2 10000 -1 0 0
set_case_analysis 0 [get_ports {scan_en test_mode}]

# changed cells
# A cell that is new or has a new master may move in legalization. A cell that only gained or lost a net keeps its
# place, and its nets are routed again like the others.
set changed [dict create]
set movable [dict create]
set removed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name]} {
        dict set changed $name $inst
        dict set movable $name $inst
    } elseif {[dict get $routed $name] ne [cell_signature $inst]} {
        dict set changed $name $inst
        if {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
            dict set movable $name $inst
        }
    }
}
foreach name [dict keys $routed] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}

# legalization
# Every other placed cell is locked for the legalizer and released after it. A new cell that abuts a locked one can
# leave a pin of the neighbour without access (DRT-1231 on a flop's RESET_B in the first trial), so the cells that
# move keep one site clear on each side.
set padded {}
foreach name [dict keys $movable] {
    lappend padded [sta::find_instance $name]
}
set_placement_padding -instances $padded -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# stale wires
# The detailed router keeps every existing wire, so each net that gained, lost or moved a pin loses its wire here
# and is routed again: every net of a new or resized cell, the old and the new net of a pin that was reconnected,
# and the nets that a removed cell had.
proc add_stale {name} {
    upvar stale stale block block
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set stale $name $net
    }
}
set stale [dict create]
dict for {name inst} $changed {
    set now [lrange [cell_signature $inst] 3 end]
    if {[dict exists $movable $name]} {
        foreach {pin net_name} $now {
            add_stale $net_name
        }
        continue
    }
    set before [lrange [dict get $routed $name] 3 end]
    dict for {pin net_name} $now {
        if {![dict exists $before $pin] || [dict get $before $pin] ne $net_name} {
            add_stale $net_name
        }
    }
    dict for {pin net_name} $before {
        if {![dict exists $now $pin] || [dict get $now $pin] ne $net_name} {
            add_stale $net_name
        }
    }
}
foreach name $removed {
    foreach {pin net_name} [lrange [dict get $routed $name] 3 end] {
        add_stale $net_name
    }
}
foreach net_name $split_nets {
    add_stale $net_name
}

# The trunk nets are not among them: their wires stay as the trunk stage laid them, held as special wiring through
# the routes below (flow/trunk_nets.tcl). Routed again with the other nets, as in earlier rounds, they were left in
# pieces (runs/closure_trunk.rst).
foreach net_name [dict keys $stale] {
    if {[$block findNet $net_name] in $trunk_nets} {
        error "repair changed the pins of trunk net $net_name"
    }
}
dict for {name net} $stale {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $movable] cells added or resized, [dict size $changed] changed in all, [llength $removed] removed,\
    [dict size $stale] nets to route again"
global_route -end_incremental
trunk::hold $trunk_nets

# detailed route
# The router runs on twelve threads, as in the routing stage, every other step on four.
set_thread_count 12
set drc_report [file rootname $output]_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

# antennas left by the new routes
# The clock nets' double-width rule is lifted for the repair, whose incremental routes crash on it (GRT-0183).
set rounds 0
while {[check_antennas] && $rounds < 3} {
    set ruled {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend ruled $net $rule
            $net setNonDefaultRule NULL
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
    foreach {net rule} $ruled {
        $net setNonDefaultRule $rule
    }
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    incr rounds
}

# A pin that still breaks the rule gets a diode on each side of its cell (flow/diode_sides.tcl), at most twice.
source [file dirname [info script]]/diode_sides.tcl
set sides 0
set side_report [file rootname $output]_antennas_left.rpt
while {$sides < 2 && [check_antennas -report_file $side_report]} {
    puts "diode sides: [diode_sides::repair $side_report $drc_report] diodes placed in pass [incr sides]"
}
set_thread_count 4
trunk::release
trunk::check_pins $trunk_pins $trunk_nets "touch-up round"

# checks
source [file dirname [info script]]/route_checks.tcl
global_connect
check_supplies
report_design_area
if {[check_routing $drc_report [file rootname $output]_antennas.rpt]} {
    write_db [file rootname $output].failed.odb
    error "the ECO route left violations, antennas or unrouted nets"
}
write_db $output.partial.odb
file rename -force $output.partial.odb $output
