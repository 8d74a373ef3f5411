# Final database: filler cells, supplies, checks, DEF for streaming, timing on extracted parasitics
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk_nets.tcl

read_db $out/6_touch.odb
exclude_cells
set trunk_nets [trunk::nets]
set trunk_pins [trunk::pins $trunk_nets]

# filler
# Plain fill only. Decap cells would not lower the static drop that sign-off judges, and placed after routing
# they can break spacing to the met1 wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# supplies
global_connect
check_supplies
check_macros

# net names
# A net that has the name of a cell stops Yosys when sign-off reads the netlist. The SRAM input buffers of
# placement are such cells (insert_buffer numbers the buffer and its net alike), so their nets are renamed here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from cells: $renamed"

trunk::check_pins $trunk_pins $trunk_nets "final"

# checkpoints
# Both are written before extraction, which drops the router's patches from the database. The database takes its
# own name only at the end, so that a failed timing report leaves no result behind for make.
write_db $out/7_final.partial.odb
write_def $out/7_final.def

# area
report_design_area
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$type in {CORE CORE_ANTENNACELL CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "final: cells and taps %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" $cell_area $macro_area \
    $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# timing on extracted parasitics
# The flow's own extraction with the platform's single set of rules, so these figures are estimates beside
# sign-off's, which extracts at each corner.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# The extraction does not annotate the timer by itself, so the SPEF is written and read back for both corners. The
# SDC follows the SPEFs, as in sign-off, since the port delays count from clock arrivals (runs/closure_timing.rst).
write_spef $out/7_final.spef
read_spef -corner ss $out/7_final.spef
read_spef -corner ff $out/7_final.spef
read_sdc_strict $out/1_synth.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/7_final_setup.rpt
set setup [sta::worst_slack -max -corner ss]
set total [sta::total_negative_slack -max -corner ss]
unset_case_analysis [get_ports {scan_en test_mode}]
report_checks -path_delay min -corner ff -group_path_count 5 -digits 3 > $out/7_final_hold.rpt
set hold [sta::worst_slack -min -corner ff]
set hold_slow [sta::worst_slack -min -corner ss]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "routed: setup WNS at ss %.3f ns, TNS %.3f ns, hold WNS at ff %.3f ns, at ss %.3f ns" \
    $setup $total $hold $hold_slow]
report_check_types -max_slew -max_capacitance -max_fanout -violators

file rename -force $out/7_final.partial.odb $out/7_final.odb
