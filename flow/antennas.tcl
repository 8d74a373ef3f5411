# Antenna repair on the global-route database, in a session of its own, then the stage's reports
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk_nets.tcl

read_db $out/6_groute_repair.odb
exclude_cells
set ::clock_tree_built 1
read_sdc_strict $out/1_synth.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The same layers and adjustments as the global route that wrote the guides, for the repair's incremental routes.
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set block [ord::get_db_block]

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
}

# antennas
# The SRAM input pins carry an antenna gate area in the flow's copies of their LEFs, so nets into them are
# repaired too. The ratio margin leaves room for the detours of detailed routing. The repair's incremental routes
# crash with GRT-0183 (heap underflow) on clock nets that carry the double-width rule, so the rule is lifted for
# the repair and put back after it. The router stops on overflow that its extra passes leave, so the full routes
# of the global-route stage have none. The congestion report file is no measure of that: it keeps the cells that were over capacity
# when the extra passes began.
set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled $net $rule
        $net setNonDefaultRule NULL
    }
}
# The trunk nets have their wires and diodes from the trunk stage. They are held as special nets for the repair,
# which then neither judges nor changes them, and released after it.
set trunk_nets [trunk::nets]
set trunk_pins [trunk::pins $trunk_nets]
trunk::hold $trunk_nets
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
}
trunk::release
trunk::check_pins $trunk_pins $trunk_nets "antenna repair"
check_placement -verbose
estimate_parasitics -global_routing

# The diodes and jumpers cost run release-3 1.1 ns of setup after the last repair, and this run about 0.4 ns.
# A second repair here stopped with EST-0104 (inconsistent parasitics), both through an incremental route and with
# the placement estimate for the nets it touched, so the ECO rounds after detailed routing take up what is left.
check_antennas -report_file $out/6_groute_antennas.rpt
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        incr diodes
    }
}
puts "antenna diodes: $diodes"

# met1 and met2 guides of the trunk nets away from their pins' cells, which the detailed router would follow
set runs 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend cells [list [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 3000}] [expr {[$box xMax] + 3000}] \
            [expr {[$box yMax] + 3000}]]
    }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni {met1 met2}} {
            continue
        }
        set box [$guide getBox]
        set near 0
        foreach cell $cells {
            lassign $cell x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                set near 1
                break
            }
        }
        if {!$near} {
            incr runs
        }
    }
}
puts "trunk net guides on met1 or met2 away from their pins' cells: $runs"

# supplies of new cells
global_connect
check_supplies

# reports
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/6_groute_setup.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/6_groute_hold.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_figures "after antenna repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/6_groute.odb
