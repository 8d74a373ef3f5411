# ECO 1: netlist, places and nets of the start database, read by flow/eco1_cones.py
source [file dirname [info script]]/setup.tcl

set start $::env(ECO1_START)
set folder $::env(ECO1_DUMP)
read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

write_verilog $folder/7_final.v.partial
file rename -force $folder/7_final.v.partial $folder/7_final.v

set file [open $folder/places.tsv.partial w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $file [join [list inst [$inst getName] [[$inst getMaster] getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}] \
        [$inst getPlacementStatus]] \t]
}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $file [join [list port [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \t]
}
foreach net [$block getNets] {
    puts $file [join [list net [$net getName]] \t]
}

# nets into pins of several shapes, by the touch-up round's query (flow/touch.tcl)
set split 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock] && [llength [[$iterm getMTerm] getMPins]] > 1} {
            puts $file [join [list split [$net getName]] \t]
            incr split
            break
        }
    }
}
close $file
file rename -force $folder/places.tsv.partial $folder/places.tsv
puts "start: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $split into pins of several shapes"
