# Counts the instances of a database by kind, from each master's name. Its result for run release-11's final
# database is in runs/release_1_2.rst (Cells, diodes and wire).
# Run as: DB=build/magpie_l2/7_final.odb openroad -no_init -exit trials/cell_counts.tcl
read_db $::env(DB)
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set m [[$inst getMaster] getName]
    if {[regexp {sky130_sram} $m]} {set k sram} \
    elseif {[regexp {__fill_|__decap_} $m]} {set k fill_decap} \
    elseif {[regexp {__tapvpwrvgnd} $m]} {set k tap} \
    elseif {[regexp {__diode} $m]} {set k diode} \
    elseif {[regexp {__clkbuf|__clkdlybuf|__clkinv} $m]} {set k clock_buffer} \
    elseif {[regexp {__sdlclkp|__dlclkp} $m]} {set k clock_gate} \
    elseif {[regexp {__dlygate|__dlymetal} $m]} {set k delay_cell} \
    elseif {[regexp {__s?df|__sdf|__dl} $m]} {set k flop_latch} \
    else {set k logic}
    dict incr counts $k
}
dict for {k v} $counts {puts "$k $v"}
puts "total [llength [[ord::get_db_block] getInsts]]"
exit
