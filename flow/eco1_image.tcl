# Layout pictures of the ECO database: the whole block and the patch's area, with the cells that the start database
# does not hold highlighted and the nets of the new drivers drawn
read_db $::env(ECO1_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start [dict create]
set file [open $::env(ECO1_FILL)]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "cell"} {
        dict set start [lindex $fields 1] [lindex $fields 2]
    }
}
close $file

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

set boxes {}
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        continue
    }
    if {[string match *decap* [$master getName]] || [string match *diode* [$master getName]] ||
            [string match *tap* [$master getName]] || [string match *fill* [$master getName]]} {
        continue
    }
    if {[dict exists $start $name] && [dict get $start $name] eq [$master getName]} {
        continue
    }
    gui::highlight_inst $name 0
    incr count
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isSpecial]} {
            gui::highlight_net [$net getName] 1
        }
    }
    set box [$inst getBBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "cells marked: $count"

set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 900 $::env(ECO1_IMAGE)

# the patch's area, with a margin of 40 um
set xs {}
set ys {}
foreach {x0 y0 x1 y1} $boxes {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
}
set margin [expr {40 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $area -width 900 $::env(ECO1_IMAGE_DETAIL)
exit
