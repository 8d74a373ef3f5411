# Placement: timing-driven global placement, repair at both corners, legalization
source [file dirname [info script]]/setup.tcl

read_db $out/3_pdn.odb
exclude_cells
read_sdc_strict $out/1_synth.sdc
source $platform/setRC.tcl
# Long nets here run on met2 and met3, whose resistance is a sixth of met1's.
set_wire_rc -signal -layers {met2 met3}

# global placement
source [file dirname [info script]]/scan.tcl
# conb_1 beside some cells breaks npc.2 in the deck, so it keeps one site clear on each side. CI places without
# timing, because the timing-driven passes repair the design twice on the way.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    global_placement -density 0.55 -pad_left 1 -pad_right 1
    check_constrained {rst_n}
    write_db $out/3_5_global.odb
    exit
}

# Flops keep their size through electrical repair, and buffers take their loads. Resizing one flop retimes the
# fanout of all 7,800 clock sinks, which made repair_design take forty times as long.
set flops [get_lib_cells {*/sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__df*}]
set_dont_use $flops
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
check_constrained {rst_n}

# ties, one beside each load
repair_tie_fanout -separation 5 sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/HI

# port buffers
# Every port gets a buffer of its own, which sign-off's electrical check asks for and which lets repair reach the
# port nets. The SDC holds scan_en and test_mode by case analysis, which would leave their nets unbuffered, so they
# are freed for electrical repair and for hold, where the shift paths count too. Setup is repaired in the
# functional mode, because the test inputs never switch at its period.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# The read capture registers were fixed beside the macro pins in the floorplan and are legalized from here on.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# SRAM input buffers
# Every SRAM input but the clocks gets a buffer of its own at the pin. The flow's copies of the SRAM LEFs give each
# input an antenna gate area of 0.06 um2, so a long net ending on the pin itself broke the antenna ratio on every
# layer and took up to 77 diodes (run release-3). Behind the buffer the long wire ends on a cell input, which
# takes a few diodes at most, and the net into the SRAM stays a few microns long.
set sram_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match clk* [[$iterm getMTerm] getName]]} {
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match *__conb_* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -location [list $x $y] -buffer_name sram_input -net_name sram_input
        incr sram_buffers
    }
}
puts "SRAM input buffers: $sram_buffers"

# electrical repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# timing repair at the slow corner, then hold at the fast one
unset_dont_use $flops
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.02

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
if {[catch {check_supplies} message]} {
    write_db $out/4_place.failed.odb
    error $message
}

# reports
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/4_place_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 3 > $out/4_place_hold.rpt
# worst endpoints with their logic depth, for the RTL owners
set report [open $out/4_place_paths.txt w]
puts $report [format "%8s %6s  %s" slack levels "startpoint -> endpoint"]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -corner ss -unique_paths_to_endpoint -sort_by_slack] {
    set levels -1
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr levels
        }
    }
    puts $report [format "%8.3f %6d  %s -> %s" [get_property $path slack] $levels \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

puts [format "setup at ss: WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max -corner ss] \
    [sta::total_negative_slack -max -corner ss]]
puts [format "hold at ff: WNS %.3f ns" [sta::worst_slack -min -corner ff]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# congestion estimate
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $out/4_place_congestion.rpt

write_db $out/4_place.odb
