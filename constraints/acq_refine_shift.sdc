# Refine bank partition, scan shift constraints

# Clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Scan chains
set_input_delay {*}$core_clock -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Functional pins, at their functional budgets
set feed_inputs [get_ports {pass_start nco_step* chip_valid chip word_valid word* tap_ready rst_core_n}]
set_input_delay {*}$core_clock -max 4.0 $feed_inputs
set_input_delay {*}$core_clock -min 0.0 $feed_inputs
set results [get_ports {pass_done best_tap* best_metric* tap_valid tap_index* tap_i* tap_q*}]
set_output_delay {*}$core_clock -max 4.0 $results
set_output_delay {*}$core_clock -min 0.0 $results
