# Libraries, corners and checks shared by the OpenROAD stages
set_thread_count 4

set kit $::env(KIT)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/sky130hd

# abstracts
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $kit/sky130_sram_*.lef]] {
    read_lef $lef
}

# corners
# Placement and the tree repair at ss and ff. The stages after the tree add tt (FLOW_CORNERS), because sign-off
# checks hold there too. The SRAMs have a typical view only, so it serves every corner and the SDC derates it.
set corners {ss ff}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
set corner_libs {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/[dict get $corner_libs $corner].lib
    foreach lib [lsort [glob $kit/sky130_sram_*.lib]] {
        read_liberty -corner $corner $lib
    }
}

# The probe cells carry met5 shapes and the lpflow cells need other supplies, so repair never picks them. Called
# once the design is loaded.
proc exclude_cells {} {
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
}

# Every warning raised while the SDC is read stops the stage, so a constraint that matches nothing is an error.
proc read_sdc_strict {path} {
    rename ::sta::sta_warn ::sta::sta_warn_quiet
    proc ::sta::sta_warn {id message} {
        error "STA-$id while reading the SDC: $message"
    }
    set failed [catch {read_sdc $path} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_quiet ::sta::sta_warn
    if {$failed} {
        error $message
    }
}

# An endpoint without a constraint, a register without a clock or a port without a delay stops the stage. The
# asynchronous inputs named are bounded by set_max_delay and have no port delay.
proc check_constrained {asynchronous} {
    set problems 0
    foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects {}
        foreach object [lrange $problem 1 end] {
            if {$object ni $asynchronous} {
                lappend objects $object
            }
        }
        if {[llength $objects] || [llength $problem] == 1} {
            puts "[lindex $problem 0] [lrange $objects 0 9]"
            incr problems
        }
    }
    if {$problems} {
        report_checks -unconstrained -path_delay max -group_path_count 5 -format end
        error "check_setup found unconstrained or unclocked logic"
    }
}

# Every macro lies inside the core, on the manufacturing grid, and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] ||
            [$box yMax] > [$core yMax]} {
            error "[$inst getName] lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "[$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            set next [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
                [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                error "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    puts "macros: [llength $macros] inside the core, on grid, no overlap"
}

# Every supply pin of every instance sits on a supply net of its kind.
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on a supply net"
    }
    foreach net {VPWR VGND} {
        check_power_grid -net $net
    }
}
