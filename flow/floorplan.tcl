# Floorplan: outline, macro rows, pins, taps, scan flops and read capture registers
source [file dirname [info script]]/setup.tcl

read_verilog $out/1_synth.v
link_design $::env(TOP)
exclude_cells
read_sdc_strict $out/1_synth.sdc
source $platform/setRC.tcl

# outline
# The outline was fixed at RTL freeze, when 45% starting utilization (synthesized cells plus macros over the core)
# on a core 1.6 times as wide as high gave these figures. They stay as numbers, so that a netlist with other names
# or a few more cells keeps the same die. The utilization below is reported against the target.
set utilization 45
set die_outline {0 0 2810.65 1764.155}
set core_outline {10.12 10.88 2800.48 1751.68}
initialize_floorplan -die_area $die_outline -core_area $core_outline -site unithd
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [$core xMin]
set core_east [$core xMax]
set core_south [$core yMin]
set core_north [$core yMax]

set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "outline: core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# macro rows
# Port 0 (din0, dout0, wmask0, most of addr0) is on the macro's south edge and port 1 (dout1, clk1) on its north
# edge. The north row keeps R0 and the south row is mirrored (MX), so that port 0 faces the central channel and
# dout1 faces a strip of cell rows along the core edge. Each macro's top edge sits 0.8 um above a multiple of
# 6.9 um, an offset at which the pins along that edge of sky130 SRAMs route (2.5 and 3.6 um overflowed), so each
# strip ends up 40 to 47 um high. The rows start 30 um in from the west core edge, because addr0, csb0, web0 and
# clk0 sit on the macro's west face and their wires need room.
set strip 40.0
set gap 60.0
set west_margin 30.0
set pitch 6.9
set offset 0.8

proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$name.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_row {names orient} {
    global block dbu core_west core_south core_north strip gap west_margin pitch offset
    set site [expr {round(0.46 * $dbu)}]
    set x [expr {$core_west + round($west_margin * $dbu / $site) * $site}]
    foreach name $names {
        set inst [find_macro $name]
        set master [$inst getMaster]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$orient eq "R0"} {
            set top [expr {floor(($core_north / double($dbu) - $strip - $offset) / $pitch) * $pitch + $offset}]
        } else {
            set top [expr {ceil(($core_south / double($dbu) + $strip + $height - $offset) / $pitch) * $pitch + $offset}]
        }
        $inst setOrient $orient
        $inst setLocation $x [expr {round(($top - $height) * $dbu)}]
        $inst setPlacementStatus FIRM
        puts [format "%-12s %-3s at %.2f %.2f" $name $orient [expr {$x / double($dbu)}] [expr {$top - $height}]]
        set x [expr {$x + [$master getWidth] + round($gap * $dbu / $site) * $site}]
    }
}

place_row {u_data_ram0 u_data_ram1 u_data_ram2} R0
place_row {u_data_ram3 u_check_ram u_tag_ram0 u_tag_ram1} MX

check_macros

# halos and channel mouths
# Rows stop one global-routing cell (6.9 um) short of the macros' north and south edges, which hold the port-0 and
# dout1 pins, and 2 um short of their sides. With 2 um all round, 206 routing cells along those edges were over
# capacity after placement, and 5 with 6.9 um. The 60 um gaps between macros carry the port-1 data to the
# channel, so a soft blockage keeps the global placer from filling them with logic.
cut_rows -halo_width_x 2 -halo_width_y 6.9
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set next [$other getBBox]
        set space [expr {[$next xMin] - [$box xMax]}]
        if {$space > 0 && $space <= round($gap * $dbu) + 1000 && [$next yMin] < [$box yMax] && [$next yMax] > [$box yMin]} {
            set blockage [odb::dbBlockage_create $block [$box xMax] [expr {max([$box yMin], [$next yMin])}] \
                [$next xMin] [expr {min([$box yMax], [$next yMax])}]]
            $blockage setSoft
        }
    }
}

# pins
# The core port, the clock, the reset and the test inputs enter the channel mouth on the west edge. The error
# pulses go to the core's side as well, where the chip collects faults. The fabric port spreads over the whole
# east edge, and the scan outputs leave there, so that every chain runs across the block from west to east.
set channel_south 0
set channel_north $core_north
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set channel_south [expr {max($channel_south, [$box yMax])}]
    } else {
        set channel_north [expr {min($channel_north, [$box yMin])}]
    }
}
set mouth_south [expr {$channel_south / double($dbu) + 20}]
set mouth_north [expr {$channel_north / double($dbu) - 20}]
set middle [expr {round(($channel_south + $channel_north) / 2.0 / 680) * 680 + 340}]
place_pin -pin_name clk -layer met3 -location [list 0 [expr {$middle / double($dbu)}]] -pin_size {0.6 0.3} \
    -force_to_die_boundary

set west_ports [get_ports {core_* rst_n scan_en test_mode scan_in* err_*}]
set east_ports [get_ports {fab_* scan_out*}]
set_io_pin_constraint -pin_names [lmap port $west_ports {get_full_name $port}] -region left:$mouth_south-$mouth_north
set_io_pin_constraint -pin_names [lmap port $east_ports {get_full_name $port}] -region right:*
place_pins -hor_layers met3 -ver_layers met4 -min_distance 2 -min_distance_in_tracks -corner_avoidance 20

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# scan flops
# Every flop but the reset synchronizer's becomes its scan twin with the same pins and size. Until the chains are
# stitched, SCE is on scan_en and SCD takes the flop's own Q.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[rsx]tp_[124])$} $master -> kind]} {
        continue
    }
    if {[string match "u_reset_sync.*" [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__s$kind] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "scan flops: $swapped"

# read capture registers
# The dout pins allow 27.6 fF, so the cell that each one drives is placed in the first row beyond the macro's
# halo at the pin, and the capture flop that it feeds one row further out. They stay fixed through global
# placement and are legalized with the rest. A fence region would serve as well, but it keeps repair buffers out
# of the strip, and legalization then moves them far.
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

proc put {inst x y} {
    global row_orient core_west
    set site 460
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [expr {$core_west + round(double($x - $core_west) / $site) * $site}] $y
    $inst setPlacementStatus FIRM
}

proc place_capture {macro bus} {
    global core_south
    set box [$macro getBBox]
    set row 2720
    set halo 6900
    foreach iterm [$macro getITerms] {
        if {![string match "$bus\\\[*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {abs([$pin yMax] - [$box yMax]) < abs([$pin yMin] - [$box yMin])} {
            set y [expr {$core_south + int(ceil(double([$box yMax] + $halo - $core_south) / $row)) * $row}]
            set step $row
        } else {
            set y [expr {$core_south + int(floor(double([$box yMin] - $halo - $core_south) / $row)) * $row - $row}]
            set step [expr {-$row}]
        }
        foreach sink [[$iterm getNet] getITerms] {
            set cell [$sink getInst]
            if {$cell eq $macro || ![$sink isInputSignal]} {
                continue
            }
            put $cell $x $y
            if {[string match "*__sdf*" [[$cell getMaster] getName]]} {
                continue
            }
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach next [[$output getNet] getITerms] {
                    if {[$next getInst] ne $cell && [$next isInputSignal]} {
                        put [$next getInst] $x [expr {$y + $step}]
                    }
                }
            }
        }
    }
}

foreach macro $macros {
    place_capture $macro dout0
    place_capture $macro dout1
}

# checks and checkpoint
check_constrained {rst_n}
set report [open $out/floorplan.json w]
puts $report [format {{"utilization_target": %s, "die_um": [%s], "core_um": [%s], "cell_area_um2": %.1f, "macro_area_um2": %.1f, "core_area_um2": %.1f, "scan_flops": %d, "strip_um": [30, 60], "macro_gap_um": %s}} \
    $utilization [join $die_outline ", "] [join $core_outline ", "] $cell_area $macro_area $core_area $swapped $gap]
close $report
write_db $out/2_floorplan.odb
