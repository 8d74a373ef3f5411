# Power grid: met1 rails and met4 straps of the block, met5 straps of the chip grid
source [file dirname [info script]]/setup.tcl

read_db $out/2_floorplan.odb

# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# block grid
# The met5 straps belong to the chip grid and keep its 27.2 um pitch. They cross the whole block, so they are
# its VPWR and VGND pins on the west and east edges. The met4 straps are spaced twice as wide, which leaves
# more met4 tracks for the buses in the channel.
define_pdn_grid -name block -voltage_domains CORE -pins met5
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 54.4 -offset 27.2
add_pdn_stripe -grid block -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# SRAMs
# Each SRAM's vccd1 and vssd1 ring has met4 sides, which the met5 straps above reach through via4.
set srams {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend srams [$master getName]
        }
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# checks and checkpoint
check_supplies
write_db $out/3_pdn.odb
