# ECO 1 repair: slew, setup and hold repair on extracted parasitics, as in the touch-up round (flow/touch.tcl), then
# new guides for the nets that it touched. flow/eco1_route.tcl routes them.
# Flops of the start database keep their size, because resizing one moves its clock pin and retimes the tree, while
# the new flop is sized like any other new driver. Start cells that the repair resizes get their own master back
# wherever that leaves no miss, so that new cells and buffers carry the fix.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk_nets.tcl
source [file dirname [info script]]/eco1.tcl

set input $::env(ECO1_IN)
set output $::env(ECO1_OUT)
read_db $input
exclude_cells
set ::clock_tree_built 1
set block [ord::get_db_block]

# parasitics and constraints, read as flow/eco.tcl reads them: the SPEFs of each corner's own session, then the SDC
set stem [file rootname $input]
foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
}
read_sdc_strict $out/1_synth.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

proc report_figures {label} {
    set setup [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set hold [sta::worst_slack -min]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations" \
        $label $setup $total $hold $slews $caps]
    return [expr {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0}]
}
if {![report_figures [file tail $input]]} {
    puts "no miss on [file tail $input], nothing repaired"
    exit
}

eco1::layers
set trunk_nets [trunk::nets]
set before [eco1::signatures $block]

# masters of the start database's cells
set start_masters [dict create]
set file [open $out/6_patch_fill.tsv]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "cell"} {
        dict set start_masters [lindex $fields 1] [lindex $fields 2]
    }
}
close $file

# The trunk is held as special wiring while the global router works: left as it was, a congested incremental route
# in run eco1-6's first patch took a trunk net's wire (GRT-0273 on clock_tap_5_1_clock).
trunk::hold $trunk_nets
global_route -start_incremental
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__df*}]

# nets over the slew limit
# A net that the patch made or gave new loads can pass the slew limit on its extracted wires while the placement
# estimate that repair reads keeps it well inside (1.2 ns against 1.0 ns after the first round in a trial). Read on
# the extracted parasitics, the new loads of such a start net move behind a buffer, and its driver keeps its master.
unset_case_analysis [get_ports {scan_en test_mode}]
with_output_to_variable violators {report_check_types -max_slew -violators}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set slow_nets [dict create]
foreach line [split $violators \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        set pins [get_pins -quiet $pin_name]
        if {![llength $pins]} {
            continue
        }
        set net [[sta::sta_to_db_pin $pins] getNet]
        if {$net ne "NULL"} {
            dict set slow_nets [$net getName] $net
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set split 0
set sized 0
dict for {name net} $slow_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[$iterm isInputSignal] && ![dict exists $start_masters [$inst getName]] &&
                ![string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} {
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        continue
    }
    # A new driver is sized up one step instead, which the placement estimate would not ask for either.
    if {![dict exists $start_masters [$driver getName]]} {
        set master_name [[$driver getMaster] getName]
        if {![regexp {^(.*_)([0-9]+)$} $master_name -> family drive]} {
            continue
        }
        set stronger {}
        foreach cell [get_lib_cells */${family}*] {
            set other [get_name $cell]
            if {[regexp "^[string map {. \\.} $family](\[0-9\]+)\$" $other -> size] && $size > $drive} {
                lappend stronger [list $size $other]
            }
        }
        if {[llength $stronger]} {
            set other [lindex [lsort -integer -index 0 $stronger] 0 1]
            replace_cell [sta::find_instance [$driver getName]] [lindex [get_lib_cells */$other] 0]
            puts "new net $name over the slew limit: [$driver getName] sized up from $master_name to $other"
            incr sized
        }
        continue
    }
    # The buffer goes beside the driver, so that the start net keeps a short stub and the buffer drives the long
    # wire to the new loads. Placed among the new loads, it left that wire on the start driver (1.35 ns).
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    # The buffer and its net are named here, since insert_buffer crashed in makeNewInstName on a net with a
    # single new load when left to name them.
    set count [llength $loads]
    set index 0
    while {[$block findInst eco1_split_$index] ne "NULL" || [$block findNet eco1_split_${index}_net] ne "NULL"} {
        incr index
    }
    insert_buffer -load_pins [get_pins $loads] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco1_split_$index -net_name eco1_split_${index}_net
    puts "start net $name over the slew limit: $count new loads behind a buffer"
    incr split
}
puts "nets over the slew limit: [dict size $slow_nets], $split start nets with new loads behind a buffer,\
    $sized new drivers sized up"
est::set_parasitics_src placement

# The repair cannot hold start cells with dont_touch: a held load stops buffering with RSZ-3006 (a first trial, on
# the new net into u_snoop.fab_snprsp_data[3]), as holding nets did in run release-4.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_margin [sta::time_ui_sta 0.2]
set hold_margin [sta::time_ui_sta 0.05]
# Buffer removal is left out, as in the touch-up round, since removing a routed buffer stopped the repair with
# GRT-0703.
rsz::repair_setup $setup_margin 1.0 10000 -1 1 0 0 "" "" 1 0 0 0 1 0 0 0
unset_case_analysis [get_ports {scan_en test_mode}]
rsz::repair_hold $setup_margin $hold_margin 0 0.2 10000 -1 0 0
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_figures "after repair"

# start cells back at their own masters
# Each revert is judged on setup in the functional mode, slew and capacitance, whose incremental updates are quick.
# Hold is read once after all of them, since switching the case analysis retimes the whole design (about a minute
# a switch), and the next round repairs what it shows.
proc misses {} {
    return [list [expr {min([sta::worst_slack -max], 0.0)}] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}
set kept 0
set restored 0
dict for {name master_name} $start_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master_name} {
        continue
    }
    set resized [[$inst getMaster] getName]
    set was [misses]
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master_name] 0]
    set now [misses]
    if {[lindex $now 0] < [lindex $was 0] || [lindex $now 1] > [lindex $was 1] || [lindex $now 2] > [lindex $was 2]} {
        replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$resized] 0]
        puts "start cell $name stays resized, $master_name to $resized"
        incr kept
    } else {
        incr restored
    }
}
puts "start cells resized by the repair: $kept kept, $restored back at their own master"
report_figures "after the start cells' masters"

# legalization and new guides
lassign [eco1::changes $block $before] changed movable removed
eco1::legalize $block $movable
global_connect
check_supplies
set stale [eco1::stale_nets $block $before $changed $movable $removed $trunk_nets]
eco1::destroy_wires $stale
puts "ECO: [dict size $movable] cells added or resized, [dict size $changed] changed in all, [llength $removed] removed,\
    [dict size $stale] nets to route again"
global_route -end_incremental

trunk::release
write_db $output.partial
file rename -force $output.partial $output
