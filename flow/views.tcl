# Hand-off views from the final database, one session for each corner and one for the abstract and netlist
set_thread_count 4

set kit $::env(KIT)
set views $::env(VIEWS_OUT)
set database $::env(VIEWS_DB)
set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $kit/sky130_sram_*.lef]] {
    read_lef $lef
}

# abstract and netlist
# Fill, tap and decap cells have no logic and are left out of the netlist. Antenna diodes stay, since they are
# connected to signal nets.
if {$corner eq "none"} {
    read_db $database
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/magpie_l2.v
    write_abstract_lef -bloat_occupied_layers $views/magpie_l2.lef
    exit
}

# derates
# write_timing_model sets the SDC's derates aside while it builds the model, so the view would come out at
# nominal delays. We put them into the session instead: a late copy of each cell library, read for max analysis,
# and an early copy for min analysis, with every delay table scaled by the SDC's factor for that library, and the
# same for the wire resistances of the extracted parasitics. The check tables are not scaled, as with the derate.
proc derate {pattern side} {
    set sdc [open $::env(VIEWS_SDC)]
    set found {}
    while {[gets $sdc line] >= 0} {
        if {[regexp "^set_timing_derate -$side $pattern\$" [string trim $line] -> factor]} {
            lappend found $factor
        }
    }
    close $sdc
    if {[llength $found] != 1} {
        error "$::env(VIEWS_SDC) has [llength $found] lines that match set_timing_derate -$side $pattern"
    }
    return [lindex $found 0]
}

proc scale_quoted {line factor} {
    set parts [split $line \"]
    for {set index 1} {$index < [llength $parts]} {incr index 2} {
        set numbers {}
        foreach number [split [lindex $parts $index] ,] {
            lappend numbers [format %.10f [expr {[string trim $number] * $factor}]]
        }
        lset parts $index [join $numbers ", "]
    }
    return [join $parts \"]
}

proc derate_liberty {source target factor side} {
    set in [open $source]
    set out [open $target w]
    gets $in line
    if {![regsub {^library\s*\(\s*"?([^")]+)"?\s*\)} $line "library (\\1_$side)" line]} {
        error "$source does not begin with its library name"
    }
    puts $out $line
    set depth 0
    set table 0
    set values 0
    set tables 0
    while {[gets $in line] >= 0} {
        if {!$table && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
            set table [expr {$depth + 1}]
        }
        if {$table && [regexp {^\s*values\s*\(} $line]} {
            set values 1
            incr tables
        }
        if {$values} {
            set line [scale_quoted $line $factor]
            set values [expr {[string index [string trimright $line] end] eq "\\"}]
        }
        incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
        if {$table && $depth < $table} {
            set table 0
        }
        puts $out $line
    }
    close $in
    close $out
    if {$tables == 0} {
        error "$source has no delay table to derate"
    }
}

proc derate_spef {source target factor} {
    set in [open $source]
    set out [open $target w]
    set resistance 0
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set resistance [expr {[string trim $line] eq "*RES"}]
        } elseif {$resistance && [regexp {^(\S+\s+\S+\s+\S+\s+)(\S+)\s*$} $line -> head value]} {
            set line $head[format %.6g [expr {$value * $factor}]]
        }
        puts $out $line
    }
    close $in
    close $out
}

set derated $views/derated_$corner
file mkdir $derated
set cell_late [derate {-cell_delay ([0-9.]+)} late]
set cell_early [derate {-cell_delay ([0-9.]+)} early]
set sram_late [derate {-cell_delay ([0-9.]+) \[get_lib_cells \*/sky130_sram_\*\]} late]
set sram_early [derate {-cell_delay ([0-9.]+) \[get_lib_cells \*/sky130_sram_\*\]} early]
set net_late [derate {-net_delay ([0-9.]+)} late]
set net_early [derate {-net_delay ([0-9.]+)} early]
puts "derates: cells $cell_late $cell_early, SRAMs $sram_late $sram_early, nets $net_late $net_early"

# one corner a session
# With several corners loaded, the fast view takes the slow corner's clock-to-output and hides hold misses at the
# top, so each corner's view is written by a run of its own.
set libraries [list $kit/sky130_fd_sc_hd__$corner.lib $cell_late $cell_early]
foreach lib [lsort [glob $kit/sky130_sram_*.lib]] {
    lappend libraries $lib $sram_late $sram_early
}
foreach {lib late early} $libraries {
    set name [file rootname [file tail $lib]]
    derate_liberty $lib $derated/$name.late.lib $late late
    derate_liberty $lib $derated/$name.early.lib $early early
    read_liberty -max $derated/$name.late.lib
    read_liberty -min $derated/$name.early.lib
}
read_db $database

# parasitics
# Each corner takes the kit's extraction rules of its own RC corner: maximum at ss, nominal at tt and minimum at
# ff. The extraction does not annotate the timer by itself, so the SPEF is written and read back.
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $views/magpie_l2_$corner.spef
derate_spef $views/magpie_l2_$corner.spef $derated/magpie_l2.late.spef $net_late
derate_spef $views/magpie_l2_$corner.spef $derated/magpie_l2.early.spef $net_early
read_spef -max $derated/magpie_l2.late.spef
read_spef -min $derated/magpie_l2.early.spef

# timing view
# The model's constraints are the functional ones without the port driver and load, the case analysis and the
# derates (views.mk).
set ::clock_tree_built 1
read_sdc $views/magpie_l2.model.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -digits 3 -format end > $views/logs/magpie_l2_$corner.setup.rpt
report_checks -path_delay min -digits 3 -format end > $views/logs/magpie_l2_$corner.hold.rpt
write_timing_model -library_name magpie_l2_$corner -cell_name magpie_l2 $views/magpie_l2_$corner.lib
file delete -force $derated

# supply pins
# write_timing_model writes VPWR and VGND as plain inputs, which a chip's timing run would see as two unconstrained
# ports, so they become the power and ground pins of the library's voltage map.
set file [open $views/magpie_l2_$corner.lib]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set supplies {VPWR primary_power VGND primary_ground}
foreach {name type} $supplies {
    set pin "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set group "pg_pin(\"$name\") {\n      voltage_name : \"$name\";\n      pg_type : $type;\n    }"
    if {[regsub $pin $text $group text] != 1} {
        error "no plain pin $name in $views/magpie_l2_$corner.lib"
    }
}
set map "  voltage_map (VPWR, $voltage);\n  voltage_map (VGND, 0.0);\n"
if {[regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$map" text] != 1} {
    error "no nominal voltage in $views/magpie_l2_$corner.lib"
}
set file [open $views/magpie_l2_$corner.lib w]
puts -nonewline $file $text
close $file
