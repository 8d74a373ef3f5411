# Clock trunk, routed first: the feed, trunk, branch and tap nets are routed alone on the tree database, before any
# other net has a wire, with their antenna diodes, and every cell with a pin on them is fixed in place.
#
# In six earlier attempts (runs/closure_trunk.rst) the detailed router laid these nets together with every signal
# net, or again after the signal wires were in place, and left met1 and met2 pieces on a third of them. Here the
# global router routes only these nets, within the clock layers (met3 and met4) apart from the pins' own cells, and
# the detailed router routes only them, with its routing layers set to met3 and met4: every pin is reached by a
# stack of vias from the pin to met3 at one of its access points, and every span runs on met3 or met4 at the
# double width of the trunk rule, on a track that the router picks clear of the straps, their rail vias and the
# rails. Later stages hold these wires while they route the other nets (flow/trunk_nets.tcl).
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk_nets.tcl

read_db $out/5_cts.odb
exclude_cells
set ::clock_tree_built 1
read_sdc_strict $out/1_synth.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set nets [trunk::nets]
set names {}
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        error "[$net getName] has a wire before the trunk stage"
    }
    lappend names [$net getName]
}
puts "trunk nets: [llength $nets]"

# cells
# Every cell with a pin on a trunk net is fixed from here on, so no later legalization moves a pin that the trunk
# wires reach.
set fixed 0
foreach inst [trunk::cells $nets] {
    $inst setPlacementStatus FIRM
    incr fixed
}
puts "cells with a pin on a trunk net, fixed: $fixed"

# global route
# The same layers and adjustments as the global-route stage. The clock layer range of the tree stage keeps the
# trunk nets on met3 and met4 outside their pins' cells. Every net is routed globally, so that the trunk nets'
# guides make room for the signals that come later and the antenna repair below finds every net in the global
# router: with the router limited to the trunk nets (set_nets_to_route), the repair's update of pin access points
# crashed (a segmentation fault in GlobalRouter::addDirtyNet on a net that it did not hold).
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
puts "clock layers: [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] to\
    [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]"
global_route -congestion_iterations 30 -verbose

# The detailed router routes every net that has guides, so only the trunk nets keep theirs.
proc clear_other_guides {names} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getName] ni $names && [llength [$net getGuides]]} {
            $net clearGuides
            incr cleared
        }
    }
    return $cleared
}
puts "nets cleared of guides: [clear_other_guides $names]"

# detailed route of the trunk nets alone, on met3 and met4
# In trials on run release-10's tree database, with the global route limited to the trunk nets, the detailed route
# with the router free to use met1 and met2 left 16 pieces on 11 nets, and the root net with no met3 wire; on met3
# and met4 it left none.
set_routing_layers -signal met3-met4
set_thread_count 12
set drc_report $out/5_trunk_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

# antenna diodes of the trunk nets
# Only the trunk nets have wires, so the checker judges only them. The repair places diodes only (no jumpers, which
# would move a span to another layer), legalizes them and routes the nets again. It runs one iteration a round: its
# later iterations judge the global routes, which every net has, and a first try with five put 2,100 diodes on
# other nets. Its incremental global routes crash
# on nets that carry the double-width rule (GRT-0183), so the rule is lifted for the repair and put back after it.
set rounds 0
while {[check_antennas -report_file $out/5_trunk_antennas_$rounds.rpt] && $rounds < 3} {
    set ruled {}
    foreach net $nets {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend ruled $net $rule
            $net setNonDefaultRule NULL
        }
    }
    set_routing_layers -signal met1-met4
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -diode_only
    foreach {net rule} $ruled {
        $net setNonDefaultRule $rule
    }
    puts "nets cleared of guides: [clear_other_guides $names]"
    set_routing_layers -signal met3-met4
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    incr rounds
}
set_thread_count 4
set_routing_layers -signal met1-met4

# The diodes of the trunk nets are fixed like the cells.
set diodes 0
foreach inst [trunk::cells $nets] {
    if {[trunk::is_diode [[$inst getMaster] getName]]} {
        incr diodes
    }
    $inst setPlacementStatus FIRM
}
puts "antenna diodes on trunk nets: $diodes, after $rounds repair rounds"
check_placement -verbose
global_connect
check_supplies

# checks
# The router's markers, the antenna checker (which sees only the trunk nets' wires), a wire on every trunk net, and
# no wire on any other net.
set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
set antennas [check_antennas -report_file $out/5_trunk_antennas.rpt]
set unrouted 0
set others 0
foreach net [$block getNets] {
    if {[$net getName] in $names} {
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    } elseif {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr others
    }
}
puts "trunk route: $violations router violations, $antennas antenna violations, $unrouted unrouted trunk nets,\
    $others other nets with a wire"
set failed [expr {$violations + $antennas + $unrouted + $others}]

# figures on the three causes that the sixth attempt left (runs/closure_trunk.rst)
# 1. Horizontal met3 spans of the trunk nets over a supply rail line, and met3 spans that touch the met3 pads of the
#    straps' rail vias; 2. vertical met4 spans within 3 um of a met4 strap; 3. the root net's met3 and met4 wire.
set pads {}
set straps {}
set rails {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] vx vy
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq "met3"} {
                        lappend pads [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
                    }
                }
            } elseif {[[$sbox getTechLayer] getName] eq "met4" && [$sbox getDY] > [$sbox getDX]} {
                lappend straps [list [$sbox xMin] [$sbox xMax]]
            } elseif {[[$sbox getTechLayer] getName] eq "met1" && [$sbox getDX] > [$sbox getDY]} {
                lappend rails [list [$sbox yMin] [$sbox yMax]]
            }
        }
    }
}
set over_rails 0
set at_pads 0
set near_straps 0
set root_trunk 0
set clearance [expr {round(3.0 * $dbu)}]
foreach net $nets {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            if {[$net getName] eq "clock_root_clock" && $layer in {met3 met4}} {
                incr root_trunk [expr {max($x1 - $x0, $y1 - $y0)}]
            }
            if {$layer eq "met3" && $x1 - $x0 > $y1 - $y0} {
                foreach rail $rails {
                    if {$y0 < [lindex $rail 1] && [lindex $rail 0] < $y1} {
                        incr over_rails
                        break
                    }
                }
            }
            if {$layer eq "met3"} {
                foreach pad $pads {
                    lassign $pad px0 py0 px1 py1
                    if {$x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
                        incr at_pads
                        break
                    }
                }
            }
            if {$layer eq "met4" && $y1 - $y0 > $x1 - $x0} {
                foreach strap $straps {
                    if {$x0 < [lindex $strap 1] + $clearance && [lindex $strap 0] - $clearance < $x1} {
                        incr near_straps
                        break
                    }
                }
            }
        }
    }
}
puts "trunk figures: [llength $rails] rail boxes, [llength $pads] met3 rail-via pads and [llength $straps] met4 straps read"
puts "trunk figures: horizontal met3 spans over a rail line $over_rails, met3 spans touching a rail-via pad $at_pads"
puts "trunk figures: vertical met4 spans within 3 um of a met4 strap $near_straps"
puts [format "trunk figures: root net met3 and met4 wire %.1f um" [expr {double($root_trunk) / $dbu}]]
if {$failed} {
    write_db $out/5_trunk.failed.odb
    error "the trunk route left violations, antennas or unrouted nets"
}
if {!$root_trunk} {
    error "the root net has no met3 or met4 wire"
}

# reports
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 5 -digits 3 > $out/5_trunk_setup.rpt
write_db $out/5_trunk.odb
