# Synthesis onto the graded slow-corner library
yosys -import

set out $::env(OUT)
set kit $::env(KIT)
set top $::env(TOP)
set cell_lib $kit/sky130_fd_sc_hd__ss_100C_1v60.lib

# libraries
read_liberty -lib $cell_lib
foreach lib [glob $kit/sky130_sram_*.lib] {
    read_liberty -lib $lib
}

# design, one module per instance so that cells can be counted by unit
read_slang -j 4 --keep-hierarchy --top $top {*}$::env(RTL)
hierarchy -check -top $top

# Arrays become flops here, one per element and bit, so that every flop keeps the name of the RTL's register.
# Read as flat vectors (--no-implicit-memories), element 0 of an array landed on the vector's top bit, so the flop
# named x[0] held element N-1, and synth's own memory passes merge words and drop constant bits, which renumbers
# the rest. Either way sign-off's comparison with the RTL found no partner for the flops.
yosys proc
memory_collect
memory_map

# Units are the top's own instances. They stay separate modules until mapping is done, and everything below
# them is flattened into them.
set units [tee -q -s result.string select -list-mod $top/c:* %M]
foreach unit [split [string trim $units] "\n"] {
    setattr -mod -set keep_hierarchy 1 $unit
}
synth -top $top -flatten -run :fine
opt -fast -full
memory_map
opt -full

# Adders and comparators use a parallel-prefix carry and no full-adder cells, which take about 1.2 ns each at ss.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# flops keep the register names of the RTL
splitnets
yosys rename -wire t:*DFF*

# flop mapping
# Enable flops are left out, so an enable becomes a mux. Their scan twin (sedfxtp) costs about twice the 0.18 ns
# of sdfxtp at ss. Scan flops come in at the floorplan.
set dont_use {-dont_use *lpflow* -dont_use *probe* -dont_use sky130_fd_sc_hd__edf* -dont_use sky130_fd_sc_hd__sedf*
    -dont_use sky130_fd_sc_hd__sdf*}
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# logic mapping
# The delay target is the period less setup uncertainty, divided by the late derate, all read from the SDC.
set sdc [read [open $::env(SDC)]]
regexp {create_clock[^\n]*-period\s+([0-9.]+)} $sdc -> period
regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $sdc -> uncertainty
regexp {set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s*\n} $sdc -> derate
set target [expr {round(1000.0 * ($period - $uncertainty) / $derate)}]
puts "abc delay target $target ps"
abc -liberty $cell_lib {*}$dont_use -D $target \
    -script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-p"
opt_clean -purge

# constants and pass-through wires
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X

# counts by unit
tee -q -o $out/synth_stat.json stat -json -liberty $cell_lib
tee -q -o $out/synth_stat.txt stat -liberty $cell_lib

# flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
check -assert -mapped
tee -q -o $out/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
