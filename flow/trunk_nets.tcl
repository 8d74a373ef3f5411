# The clock trunk nets between stages: which nets they are, holding their wires while other nets are routed, and
# the per-stage checks that their cells, pins and diodes stay as the trunk stage left them.
#
# The trunk stage (flow/trunk.tcl) routes the feed, trunk, branch and tap nets alone, before any other net has a
# wire. The detailed router moves and reroutes existing wires of regular nets, clock trunks included, so every
# later session that runs it holds the trunk nets first: each one becomes a special net whose wires are special
# wires of the same shapes, which the router keeps as fixed shapes and never routes, and whose pins it does not
# access. After routing, each net gets its regular wire back exactly as it was, so every database on disk holds the
# trunk nets as regular routed nets, which extraction, the antenna checker and sign-off read like any other.

namespace eval trunk {
    variable held [dict create]
    variable settings_file [file join [file dirname [file dirname [file normalize [info script]]]] scripts trunk_layers.json]
}

# The nets that `make trunk-layers` lists, by the name patterns of its settings. Every net that carries the trunk
# rule must be among them, and every pattern must match, or the stage stops.
proc trunk::nets {} {
    variable settings_file
    package require json
    set file [open $settings_file]
    set settings [json::json2dict [read $file]]
    close $file
    set block [ord::get_db_block]
    set nets {}
    set unmatched {}
    foreach pattern [dict get $settings nets] {
        set matched 0
        foreach net [$block getNets] {
            if {[string match $pattern [$net getName]]} {
                if {$net ni $nets} {
                    lappend nets $net
                }
                incr matched
            }
        }
        if {!$matched} {
            lappend unmatched $pattern
        }
    }
    if {[llength $unmatched]} {
        error "trunk net patterns without a net: $unmatched"
    }
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && $net ni $nets} {
            error "[$net getName] carries the rule [$rule getName] but is not a trunk net"
        }
    }
    return $nets
}

# Every instance with a pin on a trunk net, diodes included.
proc trunk::cells {nets} {
    set cells [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set cells [$inst getName] $inst
        }
    }
    return [dict values $cells]
}

# Pin places and diodes of the trunk nets, to compare at the end of a stage.
proc trunk::pins {nets} {
    set pins [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" \
                [list [$net getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }
    }
    return $pins
}

proc trunk::is_diode {master_name} {
    return [string match sky130_fd_sc_hd__diode_* $master_name]
}

# Logs the trunk-net pins that moved or changed since `before` (from trunk::pins) and the diodes that joined a
# trunk net, and stops the stage unless both are 0.
proc trunk::check_pins {before nets stage} {
    set after [trunk::pins $nets]
    set moved 0
    set diodes 0
    dict for {pin now} $after {
        if {![dict exists $before $pin]} {
            if {[trunk::is_diode [lindex $now 3]]} {
                incr diodes
            } else {
                incr moved
            }
            puts "trunk pin $pin is new: $now"
        } elseif {[dict get $before $pin] ne $now} {
            incr moved
            puts "trunk pin $pin moved or changed: [dict get $before $pin] -> $now"
        }
    }
    dict for {pin was} $before {
        if {![dict exists $after $pin]} {
            incr moved
            puts "trunk pin $pin is gone: $was"
        }
    }
    puts "$stage: $moved trunk-net pins moved, changed or gone, $diodes diodes added to trunk nets"
    if {$moved || $diodes} {
        error "$stage changed the trunk nets' pins"
    }
}

# Shapes of a regular wire, each as a layer and box or as a via and its place.
proc trunk::wire_shapes {net} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                if {[$shape getTechVia] ne "NULL"} {
                    lappend shapes [list tech_via [[$shape getTechVia] getName] $x $y]
                } else {
                    lappend shapes [list via [[$shape getVia] getName] $x $y]
                }
            } else {
                lappend shapes [list box [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax]]
            }
        }
    }
    return $shapes
}

# Holds each trunk net for a detailed route of the other nets: its wire is detached from it and kept in the block,
# special wiring of the same shapes takes its place, its guides go, and the net and its pins become special. The
# router destroys the wires of the nets that it reads, but not a wire that belongs to no net.
proc trunk::hold {nets} {
    variable held
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set boxes 0
    set vias 0
    foreach net $nets {
        set name [$net getName]
        if {[dict exists $held $name]} {
            error "$name is held already"
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "trunk net $name has no wire"
        }
        set shapes [trunk::wire_shapes $net]
        $wire detach
        $net clearGuides
        $net setSpecial
        # The pins lose their preferred access points, which the router's pin access would otherwise leave pointing
        # at access points that it frees, since it skips the pins of special nets: the router then stopped with a
        # segmentation fault in dbITerm::setAccessPoint when it wrote the new access points back.
        foreach iterm [$net getITerms] {
            $iterm setSpecial
            $iterm clearPrefAccessPoints
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            switch -- [lindex $shape 0] {
                box {
                    lassign $shape - layer x0 y0 x1 y1
                    # dbSBox::Direction: 1 horizontal, 2 vertical
                    set direction [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
                    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE $direction
                    incr boxes
                }
                tech_via {
                    lassign $shape - via x y
                    odb::dbSBox_create $swire [$tech findVia $via] $x $y NONE
                    incr vias
                }
                via {
                    lassign $shape - via x y
                    odb::dbSBox_create $swire [$block findVia $via] $x $y NONE
                    incr vias
                }
            }
        }
        dict set held $name [list $wire $shapes]
    }
    puts "trunk nets held: [llength $nets], $boxes wire boxes and $vias vias as special wiring"
}

# Gives every held net its regular wire back, and checks that the wire has the shapes that it had when held.
proc trunk::release {} {
    variable held
    set block [ord::get_db_block]
    set count 0
    dict for {name kept} $held {
        lassign $kept wire shapes
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "held trunk net $name is gone"
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach iterm [$net getITerms] {
            $iterm clearSpecial
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "the router gave the held net $name a wire"
        }
        $wire attach $net
        if {[trunk::wire_shapes $net] ne $shapes} {
            error "the wire of $name came back different"
        }
        incr count
    }
    set held [dict create]
    puts "trunk nets released: $count, each with its wire as held"
}
