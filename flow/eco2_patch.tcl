# ECO 2 patch: the replaced gates, the logic left without a load and the scan chain around a removed flop, on a
# copy of release 1.3's final database, with new guides for every net whose pins changed
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk_nets.tcl
source [file dirname [info script]]/eco1.tcl
package require json

read_db $::env(ECO2_START)
exclude_cells
set block [ord::get_db_block]
set db [ord::get_db]
set file [open $::env(ECO2_PATCH)]
set patch [json::json2dict [read $file]]
close $file

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

eco1::layers
set trunk_nets [trunk::nets]
eco1::lift_fill $block $out/6_patch_fill.tsv
set before [eco1::signatures $block]
# The trunk is held as special wiring while the global router works, as in every session of ECO 1.
trunk::hold $trunk_nets
global_route -start_incremental

# scan chains
foreach record [dict get $patch restitch] {
    set next [find_inst [dict get $record next]]
    set input [$next findITerm [dict get $record next_pin]]
    if {[[$input getNet] getName] ne [dict get $record old_net]} {
        error "[dict get $record next] takes [[$input getNet] getName], not [dict get $record old_net]"
    }
    $input disconnect
    $input connect [find_net [dict get $record net]]
    puts "scan chain [dict get $record chain]: [dict get $record next] follows the scan input of\
        [dict get $record flop]"
}

# replaced gates
# Each new cell takes the old one's place and orientation, which it fits, since its drive is the same and its
# function smaller. Legalization below moves it only to keep a free site on either side.
foreach record [dict get $patch replace] {
    set old [find_inst [dict get $record old]]
    if {[[$old getMaster] getName] ne [dict get $record old_master]} {
        error "[dict get $record old] is a [[$old getMaster] getName], not a [dict get $record old_master]"
    }
    lassign [$old getLocation] x y
    set orient [$old getOrient]
    foreach iterm [$old getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $old
    set master [$db findMaster [dict get $record master]]
    set inst [odb::dbInst_create $block $master [dict get $record name]]
    dict for {pin net_name} [dict get $record pins] {
        [$inst findITerm $pin] connect [find_net $net_name]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "replaced: [dict get $record old] ([dict get $record old_master]) by [dict get $record name]\
        ([dict get $record master])"
}

# logic left without a load
# Diodes on its nets are disconnected here and removed with the fill step (flow/eco1_fill.tcl), as in ECO 1.
set swept 0
foreach name [dict get $patch dead_cells] {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    incr swept
}
set loose 0
foreach name [dict get $patch dead_nets] {
    set net [find_net $name]
    foreach iterm [$net getITerms] {
        if {![trunk::is_diode [[[$iterm getInst] getMaster] getName]]} {
            error "net $name still reaches [[$iterm getInst] getName]"
        }
        $iterm disconnect
        incr loose
    }
    if {[llength [$net getBTerms]]} {
        error "net $name reaches a port"
    }
    odb::dbNet_destroy $net
}
if {$loose != [llength [dict get $patch dead_diodes]]} {
    error "$loose diodes disconnected, the patch lists [llength [dict get $patch dead_diodes]]"
}
puts "dead cells swept: $swept, $loose diodes disconnected"

# placement
lassign [eco1::changes $block $before] changed movable removed
eco1::legalize $block $movable
set dbu [$block getDbUnitsPerMicron]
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
write_db $::env(ECO2_OUT).partial
file rename -force $::env(ECO2_OUT).partial $::env(ECO2_OUT)
