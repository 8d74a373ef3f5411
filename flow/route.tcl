# Detailed routing, antenna repair and the router's own checks
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk_nets.tcl

read_db $out/6_groute.odb
exclude_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The trunk nets keep the wires of the trunk stage: they are held as special wiring, which the router and the
# antenna repair leave alone, and get their wires back before the checks.
set trunk_nets [trunk::nets]
set trunk_pins [trunk::pins $trunk_nets]
trunk::hold $trunk_nets

# detailed route
# Only the detailed router runs on twelve threads. Every other step keeps the four of the setup.
set_thread_count 12
set drc_report $out/6_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

# antennas left by detailed routing
# Each round inserts diodes, legalizes them and routes again, so it costs a few router passes.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    # The clock nets' double-width rule is lifted for the repair, whose incremental routes crash on it (GRT-0183).
    set ruled {}
    foreach net [[ord::get_db_block] getNets] {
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
set_thread_count 4
trunk::release
trunk::check_pins $trunk_pins $trunk_nets "detailed route"

# checks
source [file dirname [info script]]/route_checks.tcl
report_design_area
if {[check_routing $drc_report $out/6_route_antennas.rpt]} {
    write_db $out/6_route.failed.odb
    error "detailed routing left violations, antennas or unrouted nets"
}
write_db $out/6_route.odb
