# Clock report: insertion delay, skew and slew of the built tree at one corner
#
# openroad -no_init -exit scripts/clock_report.tcl, with CORNER (ss, tt or ff), CLOCK_DB (a database from the clock
# tree stage or later), REPORT (the text file) and optionally CLOCK_SDC and CLOCK_PARASITICS in the environment,
# and KIT, OUT, FLOW_HOME and PDK_ROOT as for the flow. Each corner gets a session of its own, so no latency mixes
# corners.
#
# Parasitics: a routed database (one whose signal nets have wires) is extracted at the corner with the kit's
# OpenRCX rules, as the flow's ECO rounds and sign-off extract it, and the report reads that SPEF; a placed one is
# estimated from placement. CLOCK_PARASITICS=placement asks for the placement estimate on a routed database, to
# compare the two; the report's first line says which it read.

set kit $::env(KIT)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
if {![info exists ::env(CORNER)] || ![dict exists $libraries $::env(CORNER)]} {
    error "name one corner in CORNER: [dict keys $libraries]"
}
set corner $::env(CORNER)
set library $kit/[dict get $libraries $corner].lib
if {![file exists $library]} {
    error "no library for corner $corner: $library"
}
set_thread_count 4

# design and one corner
read_db $::env(CLOCK_DB)
define_corners $corner
read_liberty -corner $corner $library
foreach lib [lsort [glob $kit/sky130_sram_*.lib]] {
    read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
set block [ord::get_db_block]

# parasitics
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "auto"}]
if {$parasitics ni {auto placement}} {
    error "CLOCK_PARASITICS must be auto or placement, not $parasitics"
}
if {$routed && $parasitics eq "auto"} {
    # The technology LEF has no cut resistance, so the kit's figures per cut are set first, as in the ECO rounds.
    set rules [dict get {ss max tt nom ff min} $corner]
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    set spef [file rootname $::env(REPORT)].spef
    write_spef $spef
    read_spef -corner $corner $spef
    set parasitics_read "extracted parasitics (OpenRCX, $rules rules, [file tail $spef])"
}
# The SDC is read after the SPEF, as sign-off reads it, since the port delays count from clock arrivals.
read_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$out/1_synth.sdc"}]
if {!$routed || $parasitics eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    estimate_parasitics -placement
    set parasitics_read "placement parasitic estimate[expr {$routed ? { (asked for on a routed database)} : {}}]"
}

# clock tree
# The tree is traced from each clock port through buffers, delay cells and clock gates. Every other pin that it
# reaches is a sink.
set tree_nets {}
set tree_cells {}
set sinks {}
foreach clock [sta::all_clocks] {
    foreach source [get_property $clock sources] {
        set queue [list [[$block findBTerm [get_full_name $source]] getNet]]
        for {set index 0} {$index < [llength $queue]} {incr index} {
            set net [lindex $queue $index]
            dict set tree_nets $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set instance [$iterm getInst]
                set master [[$instance getMaster] getName]
                if {[regexp {__(buf_|clkbuf_|clkdlybuf4s[0-9]+_)[0-9]+$} $master] || [string match *__sdlclkp_* $master]} {
                    dict set tree_cells $instance $master
                    foreach output [$instance getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $tree_nets [$output getNet]]} {
                            lappend queue [$output getNet]
                        }
                    }
                } else {
                    dict set sinks $iterm 1
                }
            }
        }
    }
}

set failures {}
set lines {}
proc line {text} {
    lappend ::lines $text
}
proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# register clock pins
# Latency is the arrival of the rising clock edge at the pin. The late arrival is the insertion delay. The mean of
# early and late is what the port budgets count from.
set register_pins {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set instance [sta::sta_to_db_inst [$pin instance]]
    set master [$instance getMaster]
    if {[$master isBlock] || [string match *__sdlclkp_* [$master getName]]} {
        continue
    }
    if {![llength [get_property $pin clocks]]} {
        incr unclocked
        continue
    }
    set name [$instance getName]/[get_name [$pin port]]
    dict set register_pins $name [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
if {$unclocked} {
    lappend failures "$unclocked register clock pins are reached by no clock"
}

foreach clock [sta::all_clocks] {
    set count [llength [all_registers -clock_pins -clock [get_name $clock]]]
    if {$count == 0} {
        lappend failures "clock [get_name $clock] reaches no register"
    }
}

# SRAM clock pins
# Every clock pin of every macro must be connected, clocked and on a net of the traced tree.
set sram_pins {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    foreach iterm [$instance getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^clk[0-9]*$} $name]} {
            continue
        }
        set full [$instance getName]/$name
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend failures "SRAM clock pin $full is not connected"
            continue
        }
        set pin [sta::find_pin $full]
        if {![llength [get_property $pin clocks]]} {
            lappend failures "SRAM clock pin $full is reached by no clock"
            continue
        }
        if {![dict exists $tree_nets $net]} {
            lappend failures "SRAM clock pin $full hangs on [$net getName], which is not on the clock tree"
            continue
        }
        dict set sram_pins $full [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}
if {![dict size $sram_pins]} {
    lappend failures "no SRAM clock pin is on the tree"
}

# port registers
# Registers whose data comes from an input port through logic, or goes to an output port, found by tracing the
# netlist. The clock, the asynchronous reset and ports held constant by case analysis are left out.
set register_instances {}
dict for {name times} $register_pins {
    dict set register_instances [string range $name 0 [expr {[string last / $name] - 1}]] $name
}
proc trace {nets direction} {
    global register_instances
    set found {}
    set visited {}
    foreach net $nets {
        dict set visited $net 1
    }
    set queue $nets
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            set name [$instance getName]
            if {[dict exists $register_instances $name]} {
                dict set found [dict get $register_instances $name] 1
                continue
            }
            set master [$instance getMaster]
            if {[$master isBlock] || [string match *__sdlclkp_* [$master getName]]} {
                continue
            }
            foreach next [$instance getITerms] {
                set next_net [$next getNet]
                set wanted [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
                if {$wanted && $next_net ne "NULL" && ![dict exists $visited $next_net]} {
                    dict set visited $next_net 1
                    lappend queue $next_net
                }
            }
        }
    }
    return [dict keys $found]
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in {clk rst_n} || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
    }
    if {[sta::pin_sim_logic_value [sta::find_pin $name]] ne "X"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs $net
    } else {
        lappend outputs $net
    }
}
set port_registers {}
foreach register [concat [trace $inputs forward] [trace $outputs backward]] {
    dict set port_registers $register 1
}

# figures
set late [lmap times [dict values $register_pins] {lindex $times 1}]
set middle [lmap times [dict values $register_pins] {expr {([lindex $times 0] + [lindex $times 1]) / 2}}]
if {![llength $late]} {
    lappend failures "no register clock pin has a latency"
} else {
    lassign [stats $late] late_min late_mean late_max
    lassign [stats $middle] middle_min middle_mean middle_max
    set sram_late [lmap times [dict values $sram_pins] {lindex $times 1}]
    line "Clock report at $corner, [file tail $::env(CLOCK_DB)], $parasitics_read"
    line ""
    line [format "%-34s %8s %8s %8s %8s" "late latency (ns)" min mean max skew]
    line [format "%-34s %8.3f %8.3f %8.3f %8.3f" "registers ([llength $late])" $late_min $late_mean $late_max \
        [expr {$late_max - $late_min}]]
    if {[llength $sram_late]} {
        lassign [stats $sram_late] sram_min sram_mean sram_max
        line [format "%-34s %8.3f %8.3f %8.3f %8.3f" "SRAM clock pins ([llength $sram_late])" $sram_min $sram_mean \
            $sram_max [expr {$sram_max - $sram_min}]]
    }
    line ""
    line [format "mean of early and late latency over all registers: %.3f ns" $middle_mean]
    set offsets [lmap name [dict keys $port_registers] {
        lassign [dict get $register_pins $name] early latest
        expr {($early + $latest) / 2 - $middle_mean}
    }]
    if {[llength $offsets]} {
        lassign [stats $offsets] low average high
        line [format "port registers (%d): from %+.3f to %+.3f ns of that mean, their own mean %+.3f ns" \
            [llength $offsets] $low $high $average]
    } else {
        lappend failures "no register on a port path"
    }
    line ""
    line "SRAM clock pins, late latency (ns)"
    foreach name [lsort [dict keys $sram_pins]] {
        line [format "  %-40s %8.3f" $name [lindex [dict get $sram_pins $name] 1]]
    }
}

# slew
# The worst transition at the clock pins of registers and SRAMs, and at every other input on the tree: buffers,
# delay cells, gates and the tree builder's dummy loads
set worst_sink 0
set worst_name ""
set worst_tree 0
set worst_tree_name ""
foreach net [dict keys $tree_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [sta::find_pin $name]
        set slew [get_property $pin slew_max]
        if {[get_property $pin is_register_clock]} {
            if {$slew > $worst_sink} {
                set worst_sink $slew
                set worst_name $name
            }
        } elseif {$slew > $worst_tree} {
            set worst_tree $slew
            set worst_tree_name $name
        }
    }
}
set buffers [llength [lsearch -all -regexp [dict values $tree_cells] {buf(4s[0-9]+)?_[0-9]+$}]]
line ""
line [format "worst clock slew at register and SRAM clock pins: %.3f ns (%s)" $worst_sink $worst_name]
line [format "worst clock slew at other inputs on the tree: %.3f ns (%s)" $worst_tree $worst_tree_name]
line [format "clock tree: %d buffers and delay cells, %d clock gates, %d nets, %d sinks" $buffers \
    [expr {[dict size $tree_cells] - $buffers}] [dict size $tree_nets] [dict size $sinks]]

foreach failure $failures {
    line "FAIL $failure"
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
    error "clock report at $corner: [llength $failures] failures"
}
