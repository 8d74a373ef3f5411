# Magpie-L2, functional mode

# clock
create_clock -name clk -period 12.5 [get_ports clk]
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
# The chip holds both test inputs low in functional operation, so the clock gates follow their enables and the
# reset synchronizer is in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west port, toward the core
set core_inputs [get_ports core_* -filter "direction == input"]
set core_outputs [get_ports core_* -filter "direction == output"]
set_input_delay {*}$outside -max 5.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 5.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# east port, toward the fabric routers
set fabric_inputs [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set_input_delay {*}$outside -max 6.25 $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max 6.25 $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# error report, scan and test ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set other_outputs [get_ports {err_* scan_out*}]
set_input_delay {*}$outside -max 5.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 5.0 $other_outputs
set_output_delay {*}$outside -min 0.0 $other_outputs

# reset
# rst_n is asserted asynchronously and released through the two-flop synchronizer, so it has no input delay.
# Its assertion is bounded to one period with clock latency ignored, and it gets no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
