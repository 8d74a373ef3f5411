# Magpie-L2, scan capture mode

# clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition -clock_path 0.4 [get_clocks clk]

# end-of-life derates
# Late cell delays carry 5% OCV times 5% aging (1.05 x 1.05).
set_timing_derate -late -cell_delay 1.1025
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
# The SRAM views are typical only, so their arcs get another 10% each way at every corner.
set_timing_derate -late -cell_delay 1.213 [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.855 [get_lib_cells */sky130_sram_*]

# data transition
set_max_transition 1.0 [current_design]

# mode
# The tester holds test_mode high and drops scan_en for the capture pulse, so every flop takes its functional
# input at the shift clock's period, the clock gates follow their enables and each flop's reset comes straight
# from rst_n.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port but the clock and the reset
set timed_inputs [get_ports * -filter "direction == input && name != clk && name != rst_n"]
set_input_delay {*}$outside -max 20.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# reset
# rst_n reaches every flop's reset through the synchronizer bypass and is held inactive while the tester shifts
# and captures, so it has no input delay. Its assertion is bounded to one period with clock latency ignored, and it
# gets no hold check.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
