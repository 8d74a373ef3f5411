# ECO 1: procedures shared by the stage's sessions (flow/eco1_patch.tcl, eco1_route.tcl, eco1_repair.tcl,
# eco1_fill.tcl)

namespace eval eco1 {
    variable fill_pattern {__(fill|decap)_}
}

# layers and adjustments of the global route that wrote the guides
proc eco1::layers {} {
    set_routing_layers -signal met1-met4
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

proc eco1::is_fill {inst} {
    variable fill_pattern
    return [regexp $fill_pattern [[$inst getMaster] getName]]
}

# Every cell's master, place and nets, as flow/touch.tcl keeps them, to tell changed cells from the rest.
proc eco1::signature {inst} {
    set signature [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend signature [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $signature
}

proc eco1::signatures {block} {
    set signatures [dict create]
    foreach inst [$block getInsts] {
        if {![eco1::is_fill $inst]} {
            dict set signatures [$inst getName] [eco1::signature $inst]
        }
    }
    return $signatures
}

# Cells that are new or changed since `before`, as {changed movable removed}: a new cell or one with a new master
# may move in legalization, one that only gained or lost a net keeps its place.
proc eco1::changes {block before} {
    set changed [dict create]
    set movable [dict create]
    set removed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[eco1::is_fill $inst]} {
            continue
        }
        if {![dict exists $before $name]} {
            dict set changed $name $inst
            dict set movable $name $inst
        } elseif {[dict get $before $name] ne [eco1::signature $inst]} {
            dict set changed $name $inst
            if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
                dict set movable $name $inst
            }
        }
    }
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            lappend removed $name
        }
    }
    return [list $changed $movable $removed]
}

# Nets that lose their wire: every net of a cell that may move, the old and new net of a pin that was
# reconnected, the nets that a removed cell had, and the nets into pins of several shapes, which the touch-up
# round routes again against DRT-1231 (flow/touch.tcl). Trunk nets must not be among them.
proc eco1::add_stale {name} {
    upvar stale stale block block
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set stale $name $net
    }
}

proc eco1::stale_nets {block before changed movable removed trunk_nets} {
    set stale [dict create]
    dict for {name inst} $changed {
        set now [lrange [eco1::signature $inst] 3 end]
        if {[dict exists $movable $name]} {
            foreach {pin net_name} $now {
                add_stale $net_name
            }
            continue
        }
        set was [lrange [dict get $before $name] 3 end]
        dict for {pin net_name} $now {
            if {![dict exists $was $pin] || [dict get $was $pin] ne $net_name} {
                add_stale $net_name
            }
        }
        dict for {pin net_name} $was {
            if {![dict exists $now $pin] || [dict get $now $pin] ne $net_name} {
                add_stale $net_name
            }
        }
    }
    foreach name $removed {
        foreach {pin net_name} [lrange [dict get $before $name] 3 end] {
            add_stale $net_name
        }
    }
    set touched [dict size $stale]
    set split 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock] && [llength [[$iterm getMTerm] getMPins]] > 1} {
                dict set stale [$net getName] $net
                incr split
                break
            }
        }
    }
    foreach net $trunk_nets {
        if {[dict exists $stale [$net getName]]} {
            error "the ECO changed the pins of trunk net [$net getName]"
        }
    }
    puts "stale nets: $touched with changed pins, $split into pins of several shapes, [dict size $stale] in all"
    return $stale
}

proc eco1::destroy_wires {stale} {
    dict for {name net} $stale {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Legalizes the movable cells with every other placed cell locked, then releases the others. Each cell that moves
# keeps one site clear on either side, since a new cell that abuts a locked one can leave a pin of the neighbour
# without access (DRT-1231 in the touch-up round's first trial).
proc eco1::legalize {block movable} {
    if {![dict size $movable]} {
        return
    }
    set_placement_padding -instances [lmap name [dict keys $movable] {sta::find_instance $name}] -left 1 -right 1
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
}

# Fill and decap cells leave before the first edit, and a list of them and of every other cell's place is kept.
# At the end only the fill that no new, resized or moved cell overlaps comes back, under its own name.
proc eco1::lift_fill {block path} {
    set file [open $path.partial w]
    set fill 0
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        set record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
            [$inst getPlacementStatus]]
        if {[eco1::is_fill $inst]} {
            puts $file [join [linsert $record 0 fill] \t]
            odb::dbInst_destroy $inst
            incr fill
        } else {
            puts $file [join [linsert $record 0 cell] \t]
        }
    }
    close $file
    file rename -force $path.partial $path
    puts "fill lifted: $fill cells"
}

proc eco1::restore_fill {block path} {
    set db [ord::get_db]
    set was [dict create]
    set fills {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "cell"} {
            dict set was [lindex $fields 1] [lrange $fields 2 5]
        } else {
            lappend fills [lrange $fields 1 end]
        }
    }
    close $file

    # new, resized and moved cells by row
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[eco1::is_fill $inst]} {
            error "fill [$inst getName] is in the design before the restore"
        }
        lassign [$inst getLocation] x y
        set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        if {[dict exists $was [$inst getName]] && [dict get $was [$inst getName]] eq $now} {
            continue
        }
        set box [$inst getBBox]
        for {set row [$box yMin]} {$row < [$box yMax]} {incr row $row_height} {
            dict lappend rows $row [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }

    set restored 0
    set displaced {}
    foreach record $fills {
        lassign $record name master_name x y orient status
        set master [$db findMaster $master_name]
        set x1 [expr {$x + [$master getWidth]}]
        set hit ""
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} {
                    set hit [lindex $span 2]
                    break
                }
            }
        }
        if {$hit ne ""} {
            lappend displaced [list $name $master_name $hit]
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr restored
    }
    foreach record $displaced {
        lassign $record name master_name hit
        puts "fill displaced: $name ($master_name) by $hit"
    }
    puts "fill restored: $restored cells, [llength $displaced] displaced"
    return $displaced
}
