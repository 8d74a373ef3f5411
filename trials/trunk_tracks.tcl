# Trial, not a flow stage: met3 kept off the power rail lines along the clock trunk. Its result is recorded in
# runs/closure_trunk.rst (sixth attempt). No stage sources this file. The trial run sourced it in flow/groute.tcl
# before global routing (trunk_tracks::create) and in flow/final.tcl before fill (trunk_tracks::remove), with the
# trunk buffers of flow/cts.tcl at 15 um either side of the root instead of 5 um.
#
# The met4 straps join the met1 rails through via stacks, whose met3 pads (0.33 um high) sit on every rail line at
# every strap. A horizontal double-width trunk whose met3 track lies on a rail line meets such a pad at every strap
# of that supply and dives under it on met1 and met2: on run release-8's final database, clock_quarter_1_clock ran
# on the track at y = 878.22 um, over the VPWR rail at 878.56 um, and left met3 at each VPWR strap from x = 931 to
# 1154 um. A routing obstruction on met3 over each rail line near the trunk, across the core, keeps every net of
# that band on tracks clear of the pads. It costs the band the two met3 tracks beside each rail line, which the pads
# already take at each strap. The obstructions stay in the database from global routing to the touch-up stage, whose
# reroutes honour them too.

namespace eval trunk_tracks {
    # rails whose line lies within this distance of the trunk buffers' row middle
    variable band_um 4.5
    # half the height of the strap vias' met3 pads
    variable half_height_um 0.165
}

proc trunk_tracks::create {} {
    variable band_um
    variable half_height_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set met3 [[ord::get_db_tech] findLayer met3]
    set root [$block findInst clock_root]
    if {$root eq "NULL"} {
        error "trunk tracks: no clock_root cell"
    }
    set box [$root getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [$block getCoreArea]
    set band [expr {round($band_um * $dbu)}]
    set half [expr {round($half_height_um * $dbu)}]
    set lines {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met1" || [$wire getDX] < [$core dx] / 2} {
                    continue
                }
                set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                if {abs($y - $middle) <= $band && $y ni $lines} {
                    lappend lines $y
                }
            }
        }
    }
    if {![llength $lines]} {
        error "trunk tracks: no rail within $band_um um of the trunk row"
    }
    foreach y [lsort -integer $lines] {
        odb::dbObstruction_create $block $met3 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}]
        puts [format "trunk tracks: met3 kept off the rail line at y %.2f um" [expr {double($y) / $dbu}]]
    }
    return [llength $lines]
}

proc trunk_tracks::remove {} {
    set block [ord::get_db_block]
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "met3"} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "trunk tracks: $removed met3 obstructions removed"
    return $removed
}
