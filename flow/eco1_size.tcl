# ECO 1 sizes: the new drivers sized for their placed wires, on the placement estimate, then new guides for the
# nets of every cell that changed. flow/eco1_route.tcl routes them.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk_nets.tcl
source [file dirname [info script]]/eco1.tcl

read_db $::env(ECO1_IN)
exclude_cells
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
read_sdc_strict $out/1_synth.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# cells of the patch: those that the start database does not hold
set start_masters [dict create]
set file [open $out/6_patch_fill.tsv]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "cell"} {
        dict set start_masters [lindex $fields 1] [lindex $fields 2]
    }
}
close $file
proc new_cells {} {
    upvar start_masters start_masters block block
    set movable [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $start_masters [$inst getName]] && ![eco1::is_fill $inst]} {
            dict set movable [$inst getName] $inst
        }
    }
    return $movable
}

eco1::layers
set trunk_nets [trunk::nets]
set before [eco1::signatures $block]
# The trunk is held as special wiring while the global router works: left as it was, a congested incremental route
# in run eco1-6's first patch took a trunk net's wire (GRT-0273 on clock_tap_5_1_clock).
trunk::hold $trunk_nets
global_route -start_incremental

# sizes
# The copied gates come at synthesis's minimum sizes, and several of their nets cross from one unit to another. On
# the placement estimate, each new driver whose net reads over 0.55 ns of slew is sized up, a step at a time or at
# once to its largest size when far over, until none does, since extraction read such nets well over the estimate
# in runs eco1-1 and eco1-2. A start net with new loads that reads over 0.6 ns gets a buffer beside its driver for
# them, because its driver keeps its master. The new flop may be sized here as well, since its clock pin has no
# wire yet. Later repair rounds leave every flop at its size.
set_max_transition 0.55 [current_design]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__df*}]

# Puts the given loads of a net behind a new buffer beside the net's driver. odb makes the buffer, since
# insert_buffer stopped with EST-0104 on the placement estimate.
proc split_loads {net driver loads master} {
    upvar block block db db
    set index 0
    while {[$block findInst eco1_split_$index] ne "NULL" || [$block findNet eco1_split_${index}_net] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] eco1_split_$index]
    set split_net [odb::dbNet_create $block eco1_split_${index}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $split_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    set box [$driver getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
    $buffer setPlacementStatus PLACED
    return eco1_split_$index
}

set sized 0
set split 0
for {set pass 1} {$pass <= 8} {incr pass} {
    # A resized driver's net loses its estimate, so every pass estimates again.
    estimate_parasitics -placement
    set movable [new_cells]
    with_output_to_variable violators {report_check_types -max_slew -violators}
    set slow_nets [dict create]
    foreach line [split $violators \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
            set pins [get_pins -quiet $pin_name]
            if {[llength $pins]} {
                set net [[sta::sta_to_db_pin $pins] getNet]
                if {$net ne "NULL" && (![dict exists $slow_nets [$net getName]] ||
                        [dict get $slow_nets [$net getName]] < $slew)} {
                    dict set slow_nets [$net getName] $slew
                }
            }
        }
    }
    set changes 0
    dict for {name slew} $slow_nets {
        set net [$block findNet $name]
        set driver ""
        set loads {}
        set new_loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[dict exists $movable [$inst getName]]} {
                    lappend new_loads $iterm
                }
            }
        }
        if {$driver eq "" || [$net isSpecial] || [llength [$net getBTerms]]} {
            continue
        }
        if {[dict exists $movable [$driver getName]]} {
            set master_name [[$driver getMaster] getName]
            if {![regexp {^(.*_)([0-9]+)$} $master_name -> family drive]} {
                continue
            }
            set stronger {}
            foreach cell [get_lib_cells */${family}*] {
                if {[regexp "^[string map {. \\.} $family](\[0-9\]+)\$" [get_name $cell] -> size] && $size > $drive} {
                    lappend stronger [list $size [get_name $cell]]
                }
            }
            if {[llength $stronger]} {
                # Far over the mark, the driver takes the largest size at once.
                set stronger [lsort -integer -index 0 $stronger]
                set other [lindex $stronger [expr {$slew > 1.5 ? "end" : 0}] 1]
                replace_cell [sta::find_instance [$driver getName]] [lindex [get_lib_cells */$other] 0]
                puts [format "pass %d: %s at %.2f ns, %s sized up from %s to %s" $pass $name $slew [$driver getName] \
                    $master_name $other]
                incr sized
                incr changes
            } else {
                # At its largest size, the driver hands the whole net to a strong buffer beside it.
                set buffer [split_loads $net $driver $loads sky130_fd_sc_hd__buf_8]
                puts [format "pass %d: %s at %.2f ns at the largest size of %s, behind %s" $pass $name $slew \
                    $master_name $buffer]
                incr split
                incr changes
            }
        } elseif {[llength $new_loads] && $slew > 0.6} {
            set buffer [split_loads $net $driver $new_loads sky130_fd_sc_hd__buf_6]
            puts [format "pass %d: start net %s at %.2f ns, %d new loads behind %s" $pass $name $slew \
                [llength $new_loads] $buffer]
            incr split
            incr changes
        }
    }
    if {!$changes} {
        break
    }
}
puts "new drivers sized up: $sized steps, nets split: $split, in $pass passes"
set movable [new_cells]
dict for {name slew} $slow_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[dict exists $movable [[$iterm getInst] getName]]} {
            puts [format "left over 0.55 ns: %s at %.2f ns" $name $slew]
            break
        }
    }
}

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
write_db $::env(ECO1_OUT).partial
file rename -force $::env(ECO1_OUT).partial $::env(ECO1_OUT)
