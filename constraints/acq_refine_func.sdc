# Refine bank partition, functional constraints

# Clock
create_clock -name clk_core -period 10.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary environment
# The partition's timing views are written from a copy of this file without the driving cells, because the
# timing model would count a driver into every arc, and the top models its own drivers.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival at the boundary registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Feed from the top
set feed_inputs [get_ports {pass_start nco_step* chip_valid chip word_valid word* tap_ready}]
set_input_delay {*}$core_clock -max 4.0 $feed_inputs
set_input_delay {*}$core_clock -min 0.0 $feed_inputs

# Synchronized reset from the top
set_input_delay {*}$core_clock -max 4.0 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]

# Results to the top
set results [get_ports {pass_done best_tap* best_metric* tap_valid tap_index* tap_i* tap_q*}]
set_output_delay {*}$core_clock -max 4.0 $results
set_output_delay {*}$core_clock -min 0.0 $results

# Test pins
# They stay free here, so that placement and repair close the shift paths as well. The sign-off's
# functional mode ties scan_en and test_mode low on top of this file.
set_input_delay {*}$core_clock -max 4.0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core_clock -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
