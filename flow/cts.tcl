# Clock tree: feed, trunk, branches, taps and gates, two-level leaf trees, then balance and repair at both corners
source [file dirname [info script]]/setup.tcl

# The x spans of the vertical met4 power wires (the block's straps and the SRAM rings' sides), found once.
proc strap_spans {} {
    global strap_spans_found
    if {![info exists strap_spans_found]} {
        set strap_spans_found {}
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial]} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box getDY] > [$box getDX]} {
                        lappend strap_spans_found [list [$box xMin] [$box xMax]]
                    }
                }
            }
        }
        set strap_spans_found [lsort -unique $strap_spans_found]
        if {![llength $strap_spans_found]} {
            error "no met4 power strap found"
        }
    }
    return $strap_spans_found
}

# The nearest lower-left x to the one asked for at which a cell of the master keeps 3.5 um clear of every met4
# strap on both sides. Run release-6 left 39 met1 and met2 pieces of trunk nets within 2.5 um of a strap, where the
# strap's rail vias (met2 and met3 pads on every rail) stood between the trunk track and a pin; the extra 0.5 um is
# for legalization.
proc clear_of_straps {x master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set clear [expr {round(3.5 * $dbu)}]
    set width [$master getWidth]
    set x [expr {round($x)}]
    set candidates [list $x]
    foreach span [strap_spans] {
        lassign $span left right
        lappend candidates [expr {$left - $clear - $width}] [expr {$right + $clear}]
    }
    set best {}
    foreach candidate $candidates {
        set fits 1
        foreach span [strap_spans] {
            lassign $span left right
            if {$candidate + $width > $left - $clear && $candidate < $right + $clear} {
                set fits 0
                break
            }
        }
        if {$fits && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
            set best $candidate
        }
    }
    return $best
}

# Creates a clock buffer at a point, driven by input_net if one is given, and returns its own output net. A buffer
# with a pin on a trunk net (every one but the leaf buffers and the SRAM clock buffers) keeps clear of the straps.
proc add_buffer {name master x y input_net} {
    global block
    set cell [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    set inst [odb::dbInst_create $block $cell $name]
    if {![regexp {^clock_(leaf|sram)_} $name]} {
        set x [clear_of_straps $x $cell]
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_clock]
    $output_net setSigType CLOCK
    if {$input_net ne ""} {
        [$inst findITerm A] connect $input_net
    }
    [$inst findITerm X] connect $output_net
    return $output_net
}

# The tree is built in one session and balanced in a second one that reads it back, because delay cells near a
# clock gate were timed about 0.4 ns short in the session that had built the tree.
if {![info exists ::env(CLOCK_TREE_DB)]} {
    read_db $out/4_place.odb
    exclude_cells
    read_sdc_strict $out/1_synth.sdc
    source $platform/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set clock_net [$block findNet clk]

    # floorplan by query
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set channel_south [$core yMin]
    set channel_north [$core yMax]
    set south_row_bottom [$core yMax]
    set north_row_top [$core yMin]
    set south_row_east [$core xMin]
    set north_row_east [$core xMin]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set channel_south [expr {max($channel_south, [$box yMax])}]
            set south_row_bottom [expr {min($south_row_bottom, [$box yMin])}]
            set south_row_east [expr {max($south_row_east, [$box xMax])}]
        } else {
            set channel_north [expr {min($channel_north, [$box yMin])}]
            set north_row_top [expr {max($north_row_top, [$box yMax])}]
            set north_row_east [expr {max($north_row_east, [$box xMax])}]
        }
    }

    # The gaps between neighbouring macros of a row, by their centre line. Each gets a branch toward its row's strip.
    set gaps {}
    foreach inst $macros {
        set box [$inst getBBox]
        foreach other $macros {
            set next [$other getBBox]
            set space [expr {[$next xMin] - [$box xMax]}]
            if {$space > 0 && $space < 100 * $dbu && [$inst getOrient] eq [$other getOrient]} {
                set side [expr {[$inst getOrient] eq "MX" ? "south" : "north"}]
                dict lappend gaps [expr {([$box xMax] + [$next xMin]) / 2}] $side
            }
        }
    }

    set pin_box [lindex [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBoxes] 0]
    set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set north_strip_y [expr {($north_row_top + [$core yMax]) / 2}]
    set south_strip_y [expr {($south_row_bottom + [$core yMin]) / 2}]
    puts [format "trunk at y %.2f um, channel %.2f to %.2f um, gaps at %s um" [expr {double($trunk_y) / $dbu}] \
        [expr {double($channel_south) / $dbu}] [expr {double($channel_north) / $dbu}] \
        [lmap x [dict keys $gaps] {expr {double($x) / $dbu}}]]

    # feed
    # Two buffers carry the clock from the west pin to the middle of the channel and drive nothing else, so every
    # register sees the same feed delay.
    set sinks {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set net [add_buffer clock_feed_0 clkbuf_16 [expr {[$core xMin] + 2 * $dbu}] $trunk_y $clock_net]
    set net [add_buffer clock_feed_1 clkbuf_16 [expr {([$core xMin] + $middle_x) / 2}] $trunk_y $net]
    set root_net [add_buffer clock_root clkbuf_16 $middle_x $trunk_y $net]

    # trunk
    # The trunk is a binary tree along the channel over eight equal columns: the root at the middle, one buffer at the
    # centre of each half and of each quarter, and a branch driver at each column centre. A clkbuf_16 at the end of a
    # trunk net that spanned a whole half gave more than 0.4 ns at ss, so no trunk net is longer than about two column
    # widths, and the root reaches the half buffers through a pair of buffers beside it.
    set columns 8
    set column_width [expr {double([$core dx]) / $columns}]
    proc column_x {column} {
        global core column_width
        return [expr {[$core xMin] + ($column + 0.5) * $column_width}]
    }
    set quarter_nets {}
    foreach half {0 1} {
        set side [lindex {west east} $half]
        set net [add_buffer clock_trunk_$side clkbuf_16 [expr {$middle_x + (2 * $half - 1) * 5 * $dbu}] $trunk_y $root_net]
        set x [expr {([column_x [expr {4 * $half + 1}]] + [column_x [expr {4 * $half + 2}]]) / 2}]
        set net [add_buffer clock_half_$side clkbuf_16 $x $trunk_y $net]
        foreach quarter [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
            set x [expr {([column_x [expr {2 * $quarter}]] + [column_x [expr {2 * $quarter + 1}]]) / 2}]
            lappend quarter_nets [add_buffer clock_quarter_$quarter clkbuf_16 $x $trunk_y $net]
        }
    }

    # branches and taps
    # A channel branch runs up and down its column from the trunk to four taps, one in each quarter of the channel. A
    # strip branch runs from the trunk up or down a macro gap to a tap in the middle of that row's strip. Every tap is
    # the same number of buffers below the root.
    set row_span [expr {($channel_north - $channel_south) / 4.0}]
    set taps {}
    set tap_feeds {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [column_x $column]
        set branch [add_buffer clock_branch_$column clkbuf_16 $x $trunk_y [lindex $quarter_nets [expr {$column / 2}]]]
        for {set row 0} {$row < 4} {incr row} {
            set y [expr {$channel_south + ($row + 0.5) * $row_span}]
            dict set taps channel_${column}_$row [add_buffer clock_tap_${column}_$row clkbuf_16 $x $y $branch]
            dict set tap_feeds channel_${column}_$row $branch
        }
    }
    set strip_taps {}
    dict for {x sides} $gaps {
        set quarter [expr {min(3, int(($x - [$core xMin]) / (2 * $column_width)))}]
        foreach side [lsort -unique $sides] {
            set name strip_[expr {$x / $dbu}]_$side
            set y [expr {$side eq "north" ? $north_strip_y : $south_strip_y}]
            set branch [add_buffer clock_branch_[expr {$x / $dbu}]_$side clkbuf_16 $x $trunk_y [lindex $quarter_nets $quarter]]
            dict set taps $name [add_buffer clock_tap_[expr {$x / $dbu}]_$side clkbuf_16 $x $y $branch]
            dict set tap_feeds $name $branch
            dict lappend strip_taps $side [list $x $name]
        }
    }

    # sinks to taps
    # A sink in the strip above the north row or below the south row goes to the nearest strip tap on its side, and
    # every other sink to the channel tap of its column and quarter. Each SRAM clock pin gets a buffer of its own just
    # outside the macro edge, so that no long wire loads the pin, and that buffer stands in the leaf level of its tap.
    # Clock gates stand in for taps, as described at the gated groups below.
    proc nearest_tap {x y side} {
        global strip_taps channel_south row_span
        if {$side ne "" && [dict exists $strip_taps $side]} {
            set best {}
            foreach candidate [dict get $strip_taps $side] {
                lassign $candidate tap_x name
                set distance [expr {abs($tap_x - $x)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $name]
                }
            }
            return [lindex $best 1]
        }
        set row [expr {min(3, max(0, int(($y - $channel_south) / $row_span)))}]
        return channel_[column_of $x]_$row
    }
    proc strip_side {x y} {
        global north_row_top north_row_east south_row_bottom south_row_east
        if {$y >= $north_row_top && $x <= $north_row_east} {
            return north
        }
        if {$y < $south_row_bottom && $x <= $south_row_east} {
            return south
        }
        return ""
    }
    proc column_of {x} {
        global columns column_width core
        return [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $column_width)))}]
    }
    proc pin_location {iterm} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set tap_sinks {}
    set sram_buffers {}
    set gates {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lassign [pin_location $iterm] x y
        if {[$master isBlock]} {
            set macro [$inst getBBox]
            set edges [dict create west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
                south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
            set step [expr {8 * $dbu}]
            switch $edge {
                west {set x [expr {[$macro xMin] - $step}]}
                east {set x [expr {[$macro xMax] + $step}]}
                south {set y [expr {[$macro yMin] - $step}]}
                north {set y [expr {[$macro yMax] + $step}]}
            }
            set tap [nearest_tap $x $y [strip_side $x $y]]
            set name clock_sram_[lindex [split [$inst getName] .] 0]_[[$iterm getMTerm] getName]
            set net [add_buffer $name clkbuf_8 $x $y ""]
            $iterm connect $net
            dict lappend sram_buffers $tap [list $x $y [[[$net getFirstOutput] getInst] findITerm A]]
        } elseif {[string match *__sdlclkp_* [$master getName]]} {
            lappend gates $inst
            continue
        } else {
            set tap [nearest_tap $x $y [strip_side $x $y]]
            $iterm disconnect
            dict lappend tap_sinks $tap [list $x $y $iterm]
        }
    }

    # A tap that received no sink is removed with its net.
    dict for {tap net} $taps {
        if {![dict exists $tap_sinks $tap] && ![dict exists $sram_buffers $tap]} {
            set inst [[$net getFirstOutput] getInst]
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
            dict unset taps $tap
            puts "$tap removed, no sinks"
        }
    }

    # leaf trees
    # Below every tap and every gate there are exactly two levels: mid buffers (clkbuf_16) that drive at most eight
    # leaf buffers within 300 um, and leaf buffers (clkbuf_8) that drive at most 16 clock pins within 120 um. Groups are
    # found by halving the set along its longer side until both limits hold, and each buffer stands at the centre of
    # its group. The same depth everywhere keeps the skew to wire differences, and no clock pin sits on a mid net.
    proc split_groups {items count span} {
        set xs [lmap item $items {lindex $item 0}]
        set ys [lmap item $items {lindex $item 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $items] <= $count && $width + $height <= $span} {
            return [list $items]
        }
        set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
        set half [expr {[llength $items] / 2}]
        return [concat [split_groups [lrange $sorted 0 $half-1] $count $span] \
            [split_groups [lrange $sorted $half end] $count $span]]
    }
    proc add_level {items count span master prefix} {
        global dbu
        set inputs {}
        set index 0
        foreach group [split_groups $items $count [expr {$span * $dbu}]] {
            set x 0.0
            set y 0.0
            foreach item $group {
                set x [expr {$x + [lindex $item 0] / double([llength $group])}]
                set y [expr {$y + [lindex $item 1] / double([llength $group])}]
            }
            set net [add_buffer ${prefix}_$index $master $x $y ""]
            foreach item $group {
                [lindex $item 2] connect $net
            }
            lappend inputs [list [expr {round($x)}] [expr {round($y)}] [[[$net getFirstOutput] getInst] findITerm A]]
            incr index
        }
        return $inputs
    }
    set leaf_count 0
    set mid_count 0
    proc add_leaf_tree {driver_net sinks extra prefix} {
        global leaf_count mid_count
        set leaves [add_level $sinks 16 120 clkbuf_8 clock_leaf_$prefix]
        incr leaf_count [llength $leaves]
        set mids [add_level [concat $leaves $extra] 8 300 clkbuf_16 clock_mid_$prefix]
        incr mid_count [llength $mids]
        foreach mid $mids {
            [lindex $mid 2] connect $driver_net
        }
        return [llength $sinks]
    }
    dict for {tap net} $taps {
        set sinks_here [expr {[dict exists $tap_sinks $tap] ? [dict get $tap_sinks $tap] : {}}]
        set srams_here [expr {[dict exists $sram_buffers $tap] ? [dict get $sram_buffers $tap] : {}}]
        if {[llength $sinks_here]} {
            add_leaf_tree $net $sinks_here $srams_here $tap
        } else {
            set mids [add_level $srams_here 8 300 clkbuf_16 clock_mid_$tap]
            incr mid_count [llength $mids]
            foreach mid $mids {
                [lindex $mid 2] connect $net
            }
        }
        puts [format "%-18s %5d registers %2d SRAM pins" $tap [llength $sinks_here] [llength $srams_here]]
    }
    # gated groups
    # A clock gate takes the place of a tap and drives its mid buffers itself, so its clock pin sits at tap depth,
    # where it arrives only about 0.5 ns before the registers that launch its enable. One sdlclkp_4 cannot drive mid
    # buffers spread over a gate's 900 um, so the gate is copied once for every pair of mids within 250 um, and each
    # copy stands between its mids. The copies share the enable and test inputs.
    set gate_copies 0
    set gate_inputs {}
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set gated_sinks {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [pin_location $iterm] pin_x pin_y
                $iterm disconnect
                lappend gated_sinks [list $pin_x $pin_y $iterm]
            }
        }
        [$gate findITerm CLK] disconnect
        $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
        set name [string map {. _ \\ {} [ {} ] {}} [$gate getName]]
        set leaves [add_level $gated_sinks 16 120 clkbuf_8 clock_leaf_$name]
        set mids [add_level $leaves 8 300 clkbuf_16 clock_mid_$name]
        incr leaf_count [llength $leaves]
        incr mid_count [llength $mids]
        set index 0
        foreach part [split_groups $mids 2 [expr {250 * $dbu}]] {
            set x 0.0
            set y 0.0
            foreach mid $part {
                set x [expr {$x + [lindex $mid 0] / double([llength $part])}]
                set y [expr {$y + [lindex $mid 1] / double([llength $part])}]
            }
            if {$index == 0} {
                set copy $gate
                set net $gated_net
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_${name}_$index]
                foreach pin {GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block clock_gate_${name}_${index}_clock]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                incr gate_copies
            }
            $copy setLocation [clear_of_straps $x [$copy getMaster]] [expr {round($y)}]
            $copy setPlacementStatus PLACED
            set side [strip_side $x $y]
            if {$side ne ""} {
                [$copy findITerm CLK] connect [dict get $tap_feeds [nearest_tap $x $y $side]]
            } else {
                lappend gate_inputs [list [expr {round($x)}] [expr {round($y)}] [$copy findITerm CLK]]
            }
            foreach mid $part {
                [lindex $mid 2] connect $net
            }
            incr index
        }
        puts [format "%-34s %5d registers, %d mid buffers, %d gates" $name [llength $gated_sinks] [llength $mids] $index]
    }

    # gate branches
    # Nearly all gated registers are in the MEB, so 30 copies can fall in one column, more than its branch can
    # drive within 0.4 ns. The copies in the channel get branch drivers of their own on the quarter nets instead,
    # each for at most eight copies within 400 um. A copy in a strip stays on the strip branch of its nearest tap.
    set index 0
    foreach group [split_groups $gate_inputs 8 [expr {400 * $dbu}]] {
        set x 0.0
        foreach item $group {
            set x [expr {$x + [lindex $item 0] / double([llength $group])}]
        }
        set net [add_buffer clock_branch_gate_$index clkbuf_16 $x $trunk_y [lindex $quarter_nets [expr {[column_of $x] / 2}]]]
        foreach item $group {
            [lindex $item 2] connect $net
        }
        incr index
    }
    puts "leaf trees: $mid_count mid buffers, $leaf_count leaf buffers, [llength $gates] clock gates and $gate_copies copies"

    set ::env(CLOCK_TREE_DB) $out/5_cts_tree.odb
    write_db $::env(CLOCK_TREE_DB)
    exec [info nameofexecutable] -no_init -exit [file normalize [info script]] >@ stdout 2>@ stderr
    exit
}

read_db $::env(CLOCK_TREE_DB)
exclude_cells
source $platform/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# group balance
# The taps and gates differ in their trunk wire, their own delay and the load of their leaf trees. Each is brought
# nearest to the latest group of sinks by its mean late latency at ss.
set ::clock_tree_built 1
read_sdc_strict $out/1_synth.sdc
estimate_parasitics -placement
proc tap_sinks {net} {
    set pins {}
    set queue [list $net]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        foreach iterm [[lindex $queue $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {[string match *__clkbuf_* [[$inst getMaster] getName]]} {
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
                continue
            }
            lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}
proc mean_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}
# Delay cells go ahead of the tap or gate, one at a time and up to three, while the group is more than 0.04 ns
# early. Small clock buffers serve as the finest steps. The first two take the largest size that overshoots the
# target by no more than 0.04 ns, the last the size nearest the target, and one that does not help is taken out.
# This runs once, before setup repair. A second round after repair left the north strip group 0.2 ns later than
# the rest when timed afresh, so there is none.

# The nets on both sides of a new delay cell are estimated again at once, so each trial sees its new wire.
proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}
set delay_cells {clkbuf_2 clkbuf_4 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
proc balance {pass} {
    global groups delay_cells
    set group_pins {}
    set target 0.0
    dict for {group net} $groups {
        dict set group_pins $group [tap_sinks $net]
        set target [expr {max($target, [mean_latency [dict get $group_pins $group]])}]
    }
    dict for {group net} $groups {
        set head [[$net getFirstOutput] getInst]
        set pins [dict get $group_pins $group]
        set offset [expr {$target - [mean_latency $pins]}]
        set chain {}
        while {$offset > 0.04 && [llength $chain] < 3} {
            lassign [$head getLocation] x y
            set input [$head findITerm A]
            if {$input eq "NULL"} {
                set input [$head findITerm CLK]
            }
            set feed [$input getNet]
            $input disconnect
            set delay_net [add_buffer clock_delay_${pass}_[llength $chain]_$group [lindex $delay_cells 0] $x $y $feed]
            $input connect $delay_net
            estimate_nets [list $feed $delay_net]
            set delay [[$delay_net getFirstOutput] getInst]
            set best {}
            set fit {}
            foreach cell $delay_cells {
                $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
                set trial [expr {$target - [mean_latency $pins]}]
                if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
                    set best [list $cell $trial]
                }
                if {$trial > -0.04 && $trial < $offset && ($fit eq "" || $trial < [lindex $fit 1])} {
                    set fit [list $cell $trial]
                }
            }
            if {$fit ne "" && [llength $chain] < 2} {
                set best $fit
            }
            if {abs([lindex $best 1]) >= abs($offset)} {
                $input disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delay_net
                $input connect $feed
                estimate_nets [list $feed]
                break
            }
            $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $best 0]]
            lappend chain [lindex $best 0]
            set offset [lindex $best 1]
            set head $delay
        }
        puts [format "%-44s %-34s %+.3f ns from the latest group" $group \
            [expr {[llength $chain] ? [join $chain " "] : "-"}] [expr {-$offset}]]
    }
}
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_tap_* $name]} {
        dict set groups [string range $name 10 end] [[$inst findITerm X] getNet]
    } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        dict set groups [string map {. _ \\ {} [ {} ] {}} $name] [[$inst findITerm GCLK] getNet]
    }
}
balance 0

# SRAM clock offset
# The SRAMs capture address, data and enables from paths that cross the core, and launch their read data only into
# registers beside them. In run release-4, 28 of the 41 endpoints that missed setup at ss were SRAM inputs (worst
# -0.376 ns), while every path out of an SRAM had 2.7 ns or more to spare at ss and hold into the SRAMs had 0.47 ns
# or more at ff, on the routed database's own extraction. Each SRAM clock pin therefore gets one delay cell ahead of
# its buffer, after the balancing so that the groups stay matched: about 0.5 ns later at ss and 0.2 ns at ff. The
# clock report lists the SRAM clock pins' latency apart from the registers'.
set sram_delays 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_sram_* $name] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_8"} {
        continue
    }
    set input [$inst findITerm A]
    set feed [$input getNet]
    $input disconnect
    lassign [$inst getLocation] x y
    set delay_net [add_buffer clock_sram_delay_[string range $name 11 end] clkdlybuf4s25_2 $x $y $feed]
    $input connect $delay_net
    estimate_nets [list $feed $delay_net]
    incr sram_delays
}
puts "SRAM clock offset: $sram_delays delay cells"
if {$sram_delays != 14} {
    error "expected a delay cell at each of the 14 SRAM clock pins, placed $sram_delays"
}

# port budgets after the tree
# The timing graph is rebuilt before the SDC is read again, because set_load on the supply ports crashed the timer
# on the graph that the tree builder left.
sta::network_changed
set ::clock_tree_built 1
read_sdc_strict $out/1_synth.sdc
estimate_parasitics -placement
puts [format "after the tree: setup at ss WNS %.3f ns, hold at ff WNS %.3f ns" [sta::worst_slack -max -corner ss] \
    [sta::worst_slack -min -corner ff]]

# timing repair at the slow corner in the functional mode, then hold with the test inputs free
# Run release-3 lost 1.8 ns of setup from here to global routing, on long nets that the placement estimate reads
# short, so setup gets a wider margin here than in placement.
repair_timing -setup -setup_margin 0.2 -repair_tns 100
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.02

# legalization
# Legalization and the balancing's delay cells leave some cells with a pin on a trunk net close to a strap again. Each
# such cell is moved clear along its row, held in place while the rest is legalized around it, and released.
proc trunk_net {net} {
    return [regexp {^clock_(feed_[0-9]+|root|trunk_[a-z]+|half_[a-z]+|quarter_[0-9]+|branch_[0-9a-z_]+|tap_[0-9a-z_]+)_clock$} \
        [$net getName]]
}
proc strap_distance {inst} {
    set box [$inst getBBox]
    set distance {}
    foreach span [strap_spans] {
        lassign $span left right
        set gap [expr {max($left - [$box xMax], [$box xMin] - $right, 0)}]
        if {$distance eq "" || $gap < $distance} {
            set distance $gap
        }
    }
    return $distance
}
proc trunk_cells_near_straps {} {
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {![trunk_net $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[strap_distance $inst] < 3000 && [lsearch -exact $cells $inst] < 0} {
                lappend cells $inst
            }
        }
    }
    return $cells
}
detailed_placement
set core [$block getCoreArea]
set near [trunk_cells_near_straps]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# The nearest site within 30 um along the cell's own row that is 3.5 um clear of every strap and overlaps no
# fixed cell (well taps) or macro, or "" when there is none.
proc clear_site {inst} {
    global fixed site_width row_x core
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set width [$box getDX]
    set top [expr {$y + [$box getDY]}]
    set blocking {}
    foreach other $fixed {
        lassign $other x0 y0 x1 y1
        if {$y0 < $top && $y1 > $y && $x1 > $x - 40000 && $x0 < $x + $width + 40000} {
            lappend blocking $other
        }
    }
    for {set step 0} {$step * $site_width <= 30000} {incr step} {
        foreach sign {1 -1} {
            set candidate [expr {$x + $sign * $step * $site_width}]
            set right [expr {$candidate + $width}]
            if {$candidate < [$core xMin] || $right > [$core xMax]} {
                continue
            }
            set fits 1
            foreach span [strap_spans] {
                lassign $span left far
                if {$right > $left - 3500 && $candidate < $far + 3500} {
                    set fits 0
                    break
                }
            }
            foreach other $blocking {
                lassign $other x0 y0 x1 y1
                if {!$fits || ($right > $x0 && $candidate < $x1)} {
                    set fits 0
                    break
                }
            }
            if {$fits} {
                return $candidate
            }
        }
    }
    return ""
}
set held {}
foreach inst $near {
    set x [clear_site $inst]
    if {$x ne ""} {
        $inst setLocation $x [lindex [$inst getLocation] 1]
        $inst setPlacementStatus FIRM
        lappend held $inst
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "cells with a trunk-net pin within 3 um of a met4 strap: [llength $near] after legalization, [llength $held]\
    moved clear, [llength [trunk_cells_near_straps]] left"
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

# trunk rule and layers
# The feed, root, trunk, half, quarter, branch and tap nets are the trunk nets, and each gets the rule of twice the
# minimum width on met3 and met4, at the layers' own spacing, since the specification asks for double width only. The
# trunk layer check lists the same name patterns. Delay cell nets are a few microns long and keep the default rule.
# Every net of the tree is marked as a clock net. Run release-6 had the rule at twice the spacing too; the same
# trunk nets routed again at single spacing on its database left 98 met1 and met2 pieces away from their pins
# against 131 (runs/closure_trunk.rst, the first attempt).
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {met3 met4} {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2 * [ord::dbu_to_microns [$layer getWidth]]}]
    lappend spacings $name [ord::dbu_to_microns [$layer getSpacing]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set_routing_layers -signal met1-met4 -clock met3-met4
set rule [$block findNonDefaultRule clock_trunk]
set trunk_count 0
set leaf_count 0
set queue [list $clock_net]
for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    $net setSigType CLOCK
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(clkbuf_|clkdlybuf|sdlclkp_)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } elseif {[get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
            set leaf 1
        }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^clock_(mid|gated)_|__sdlclkp_} "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"]} {
        set leaf 1
    }
    if {$leaf} {
        incr leaf_count
    } elseif {[regexp {^clock_(feed_[0-9]+|root|trunk_[a-z]+|half_[a-z]+|quarter_[0-9]+|branch_[0-9a-z_]+|tap_[0-9a-z_]+)_clock$} [$net getName]]} {
        $net setNonDefaultRule $rule
        incr trunk_count
    }
}
puts "clock nets: $trunk_count trunk nets with the clock_trunk rule, $leaf_count leaf nets"

# reports
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/5_cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 3 > $out/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_cts_slew.rpt
puts [format "setup at ss: WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max -corner ss] \
    [sta::total_negative_slack -max -corner ss]]
puts [format "hold at ff: WNS %.3f ns" [sta::worst_slack -min -corner ff]]
report_design_area

write_db $out/5_cts.odb
