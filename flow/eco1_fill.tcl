# ECO 1: the start database's fill comes back wherever no new, resized or moved cell took its place, once the
# diodes that the patch disconnected are gone
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco1.tcl

read_db $::env(ECO1_IN)
set block [ord::get_db_block]

# diodes that the patch disconnected from the old cones' nets
set loose 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]] &&
            [[$inst findITerm DIODE] getNet] eq "NULL"} {
        odb::dbInst_destroy $inst
        incr loose
    }
}
puts "diodes without a net removed: $loose"
set displaced [eco1::restore_fill $block $out/6_patch_fill.tsv]
check_placement -verbose

set file [open $out/fill_displaced.txt w]
foreach record $displaced {
    puts $file [join $record \t]
}
close $file
write_db $::env(ECO1_OUT).partial
file rename -force $::env(ECO1_OUT).partial $::env(ECO1_OUT)
