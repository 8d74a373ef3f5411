# ECO 1 patch: the new cones, the new flop and the swept gates on a copy of the release's final database, placed
# beside their pins, and new guides for every net whose pins changed
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk_nets.tcl
source [file dirname [info script]]/eco1.tcl
package require json

read_db $::env(ECO1_START)
exclude_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(ECO1_PATCH)]
set patch [json::json2dict [read $file]]
close $file

eco1::layers
set trunk_nets [trunk::nets]
eco1::lift_fill $block $out/6_patch_fill.tsv
set before [eco1::signatures $block]
# The trunk is held as special wiring while the global router works: left as it was, a congested incremental route
# in run eco1-6's first patch took a trunk net's wire (GRT-0273 on clock_tap_5_1_clock).
trunk::hold $trunk_nets
global_route -start_incremental

# new nets
foreach name [dict get $patch nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name is in the start database already"
    }
    odb::dbNet_create $block $name
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc add_cell {name master_name pins target} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "cannot add $name as $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net_name} $pins {
        [$inst findITerm $pin] connect [find_net $net_name]
    }
    lassign $target x y
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# new gates
foreach cell [dict get $patch cells] {
    add_cell [dict get $cell name] [dict get $cell master] [dict get $cell pins] [dict get $cell target]
}

# changed registers
foreach register [dict get $patch registers] {
    set inst [$block findInst [dict get $register name]]
    set iterm [$inst findITerm [dict get $register pin]]
    if {[[$iterm getNet] getName] ne [dict get $register old_net]} {
        error "[dict get $register name] takes [[$iterm getNet] getName], not [dict get $register old_net]"
    }
    $iterm disconnect
    $iterm connect [find_net [dict get $register net]]
}

# new flop
# It takes the clock leaf, reset and scan enable nets of the registers nearest its place, and joins its scan chain
# between the two flops that the chain list names, taking over the later one's scan input.
set flop [dict get $patch new_flop]
set inst [add_cell [dict get $flop name] [dict get $flop master] [dict get $flop pins] [dict get $flop target]]
set scan [dict get $flop scan]
set next [$block findInst [dict get $scan before]]
set next_input [$next findITerm [dict get $scan next_pin]]
set chain_net [$next_input getNet]
set previous [$block findInst [dict get $scan after]]
proc chain_source {net} {
    for {set depth 0} {$depth < 10} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(buf|dlygate|dlymetal|clkbuf)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
if {$previous eq "NULL" || [chain_source $chain_net] ne $previous} {
    error "the scan input of [dict get $scan before] does not come from [dict get $scan after]"
}
$next_input disconnect
[$inst findITerm SCD] connect $chain_net
$next_input connect [[$inst findITerm Q] getNet]
puts "new flop [$inst getName]: chain [dict get $scan chain] from [dict get $scan after] to [dict get $scan before]"

# dead gates
# Each old next-state net that has lost its last load goes with its driver, and so on up the cone. The gates swept
# must be exactly those that the patch lists. Antenna diodes on a dead net are disconnected here and removed only
# with the fill step (flow/eco1_fill.tcl): removed now, they leave gaps in the ANTENNA_<n> names, and antenna
# repair, which numbers its diodes on from the first free name, stopped with a segmentation fault when its count
# reached a name in use.
set queue [lmap register [dict get $patch registers] {dict get $register old_net}]
set swept {}
set loose 0
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![trunk::is_diode [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$iterm isInputSignal]} {
            lappend queue [$other getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver} {
            $iterm disconnect
            incr loose
        }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
if {[lsort $swept] ne [lsort [dict get $patch dead_cells]]} {
    error "swept [lsort $swept], the patch lists [lsort [dict get $patch dead_cells]]"
}
puts "dead gates swept: [llength $swept], $loose diodes disconnected"

# placement
lassign [eco1::changes $block $before] changed movable removed
eco1::legalize $block $movable
foreach name [dict keys $movable] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "placed %s (%s) at %.2f %.2f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]]
}
global_connect
check_supplies

# new guides
set stale [eco1::stale_nets $block $before $changed $movable $removed $trunk_nets]
eco1::destroy_wires $stale
puts "ECO: [dict size $movable] cells added, [dict size $changed] changed in all, [llength $removed] removed,\
    [dict size $stale] nets to route again"
global_route -end_incremental

trunk::release
write_db $::env(ECO1_OUT).partial
file rename -force $::env(ECO1_OUT).partial $::env(ECO1_OUT)
