# Kimono-ACQ top, functional constraints

# Clocks
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_axi -period 20.0 -waveform {0.0 10.0} [get_ports clk_axi]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only. Their arcs and checks take the cells' slowdown from tt to ss as a late
# derate, and their arcs 10% early, so every SRAM path figure is an estimate.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.9 -cell_delay $sram_cells
set_timing_derate -late 1.9 -cell_check $sram_cells
set_timing_derate -early 0.9 -cell_delay $sram_cells

# Port environment
set functional_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready
                                  axi_araddr* axi_arvalid axi_rready code_data* code_valid
                                  sample_data* sample_valid result_ready}]
set functional_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata*
                                   axi_rresp* axi_rvalid axi_irq code_ready result_data* result_valid}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $functional_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk_core clk_axi rst_core_n rst_axi_n scan_in* scan_en test_mode}]
set_load 0.020 $functional_outputs
set_load 0.020 [get_ports scan_out*]

# Budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axi_clock [at_mean_arrival clk_axi]

# AXI4-Lite
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid axi_irq}]
set_input_delay {*}$axi_clock -max 9.0 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 9.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Code link
set_input_delay {*}$core_clock -max 4.5 [get_ports {code_data* code_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {code_data* code_valid}]
set_output_delay {*}$core_clock -max 4.5 [get_ports code_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports code_ready]

# Sample link
set_input_delay {*}$core_clock -max 4.0 [get_ports {sample_data* sample_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {sample_data* sample_valid}]

# Result link
set_input_delay {*}$core_clock -max 4.0 [get_ports result_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports result_ready]
set_output_delay {*}$core_clock -max 4.0 [get_ports {result_data* result_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {result_data* result_valid}]

# Test pins
# They stay free here, so that placement and repair close the shift paths as well. The sign-off's
# functional mode ties scan_en and test_mode low on top of this file.
set_input_delay {*}$core_clock -max 4.0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core_clock -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Resets
# Both pins are asynchronous and reach the logic only through their two-flop synchronizers (or through the
# test-mode bypass), so they get a wire bound of one period of their clock and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports rst_axi_n]

# SRAM inputs
# No cell meets the 0.04 ns limit of the SRAM address and mask pins at ss, so the flow reads a view without it,
# and this limit for the whole design holds those pins in its place.
set_max_transition 0.75 [current_design]
