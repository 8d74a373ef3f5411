# Diodes on both sides of each gate that still breaks the antenna rule after post-route repair
#
# Post-route repair places its diode on the free site nearest the violating pin, whichever side that is, and the
# detailed router may then join the diode to a branch of the net that does not carry the long wire. Run release-7's
# touch-up round ended so: a reset net's 338 um met1 run joined a flop's RESET_B from the east, and each of three
# repair rounds placed one more diode west of the flop (runs/release_7.rst). This step reads the pins that still
# violate from the antenna report, places one diode on the nearest free site of the pin's row on each side that has
# no diode of the net within reach, and routes the net's new pin inside an incremental global route, with the
# trunk nets held as the touch-up round holds them.
#
# Procedures only; flow/touch.tcl calls diode_sides::repair.

namespace eval diode_sides {
    variable master_name sky130_fd_sc_hd__diode_2
    # how far along the row a free site or an existing diode counts as beside the pin
    variable reach_um 20.0
}

# Violating pins of an antenna report, as {net iterm_name} pairs. The report lists every pin of a violating net and
# marks the broken ratios with (VIOLATED).
proc diode_sides::violations {report} {
    set pairs {}
    set net ""
    set pin ""
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$net eq "" || $pin eq ""} {
                close $stream
                error "antenna report $report: a violation outside a net and pin"
            }
            set pair [list $net $pin]
            if {$pair ni $pairs} {
                lappend pairs $pair
            }
        }
    }
    close $stream
    return $pairs
}

# The instance terminal that the report names as INSTANCE/PIN; the report prints the database names.
proc diode_sides::find_iterm {block name} {
    set slash [string last "/" $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "antenna report names pin $name, whose cell is not in the design"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "antenna report names pin $name, which its cell does not have"
    }
    return $iterm
}

# Row whose sites hold the instance.
proc diode_sides::row_of {block inst} {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
            return $row
        }
    }
    error "no row holds [$inst getName]"
}

# Free site for a cell of the given width nearest the span [x0, x1] of a row, on side east or west, within reach.
# Returns the x of the cell's left edge, or {} when the side has none.
proc diode_sides::free_site {block row x0 x1 width side reach} {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin [$row_box xMin]
    # every cell that overlaps the row's band, as x intervals
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax] &&
                [$box xMax] > $x0 - $reach - $width && [$box xMin] < $x1 + $reach + $width} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    if {$side eq "east"} {
        set x [expr {$origin + int(ceil(double($x1 - $origin) / $site_width)) * $site_width}]
        set step $site_width
    } else {
        set x [expr {$origin + int(floor(double($x0 - $width - $origin) / $site_width)) * $site_width}]
        set step [expr {-$site_width}]
    }
    while {abs($x - ($side eq "east" ? $x1 : $x0 - $width)) <= $reach} {
        if {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
            set free 1
            foreach span $taken {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return $x
            }
        }
        incr x $step
    }
    return {}
}

# Whether the net already has a diode in the row of the span, on the given side, within reach.
proc diode_sides::has_diode {net row x0 x1 side reach} {
    variable master_name
    set row_box [$row getBBox]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] != [$row_box yMin]} {
            continue
        }
        if {$side eq "east" && [$box xMin] >= $x1 && [$box xMin] - $x1 <= $reach} {
            return 1
        }
        if {$side eq "west" && [$box xMax] <= $x0 && $x0 - [$box xMax] <= $reach} {
            return 1
        }
    }
    return 0
}

# Places the diodes for every violating pin of the report and routes them. Returns the number placed.
proc diode_sides::repair {report drc_report} {
    variable master_name
    variable reach_um
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set width [$master getWidth]
    set pairs [violations $report]
    if {![llength $pairs]} {
        error "antenna report $report lists no violating pin, though the check found violations"
    }

    global_route -start_incremental
    set placed 0
    foreach pair $pairs {
        lassign $pair net_name pin_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "antenna report names net $net_name, which is not in the design"
        }
        set iterm [find_iterm $block $pin_name]
        set inst [$iterm getInst]
        set row [row_of $block $inst]
        set box [$inst getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        foreach side {east west} {
            if {[has_diode $net $row $x0 $x1 $side $reach]} {
                puts "diode sides: $pin_name has a diode of $net_name to the $side already"
                continue
            }
            set x [free_site $block $row $x0 $x1 $width $side $reach]
            if {$x eq ""} {
                puts "diode sides: no free site within $reach_um um to the $side of $pin_name"
                continue
            }
            set index 0
            while {[$block findInst ANTENNA_SIDE_${side}_$index] ne "NULL"} {
                incr index
            }
            set diode [odb::dbInst_create $block $master ANTENNA_SIDE_${side}_$index]
            $diode setOrient [$row getOrient]
            $diode setLocation $x [[$row getBBox] yMin]
            $diode setPlacementStatus FIRM
            [$diode findITerm DIODE] connect $net
            incr placed
            puts [format "diode sides: %s at (%.2f, %.2f) to the %s of %s on %s" [$diode getName] \
                [expr {double($x) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}] $side $pin_name $net_name]
        }
    }
    if {!$placed} {
        global_route -end_incremental
        return 0
    }
    check_placement -verbose
    global_connect

    # The trunk nets are held as special wiring by the caller (flow/touch.tcl), so the route below leaves them alone.
    global_route -end_incremental
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    return $placed
}
