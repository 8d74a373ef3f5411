# ECO 1 route: detailed route of the nets without a wire, with the trunk held, then antenna repair
# Every other net keeps its wire. The trunk nets are held as special wiring as in every routing session of the flow
# (flow/trunk_nets.tcl).
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk_nets.tcl
source [file dirname [info script]]/eco1.tcl

set output $::env(ECO1_OUT)
read_db $::env(ECO1_IN)
exclude_cells
set block [ord::get_db_block]
eco1::layers

set trunk_nets [trunk::nets]
set trunk_pins [trunk::pins $trunk_nets]

# Placed cells are locked while diodes go in, so that antenna repair moves none of them.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
trunk::hold $trunk_nets

# detailed route
set_thread_count 8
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

# A pin that still breaks the rule gets a diode on each side of its cell, at most twice (flow/diode_sides.tcl).
source [file dirname [info script]]/diode_sides.tcl
set sides 0
set side_report [file rootname $output]_antennas_left.rpt
while {$sides < 2 && [check_antennas -report_file $side_report]} {
    puts "diode sides: [diode_sides::repair $side_report $drc_report] diodes placed in pass [incr sides]"
}
trunk::release
trunk::check_pins $trunk_pins $trunk_nets "ECO 1 route"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# checks
source [file dirname [info script]]/route_checks.tcl
global_connect
check_supplies
set diodes 0
foreach inst [$block getInsts] {
    incr diodes [trunk::is_diode [[$inst getMaster] getName]]
}
puts "diodes: $diodes in the design"
if {[check_routing $drc_report [file rootname $output]_antennas.rpt]} {
    write_db [file rootname $output].failed.odb
    error "the ECO route left violations, antennas or unrouted nets"
}
write_db $output.partial
file rename -force $output.partial $output
