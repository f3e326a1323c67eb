# Kimono-ACQ top level: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 56000                  # twice the top level's own size at 80 taps, 27,728 cells at RTL freeze

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; the refine bank holds the other 1%

[routing]
top_layer = "met4"             # signals on met1 to met4; met4 and met5 carry the grid

[power]
macro_mw."sky130_sram_2kbyte_1rw1r_32x512_8" = 6.0
macro_mw."sky130_sram_1kbyte_1rw1r_32x256_8" = 6.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[goal]]
figure = "bench_bin_cycles"    # FIGURE bin_cycles: longest Doppler bin, both sidebands
max = 28000

[[goal]]
figure = "bench_pass_cycles"   # FIGURE pass_cycles: longest refine replay pass
max = 2100

[[goal]]
figure = "die_area_um2"        # 3:2 outline at 55% utilization, fixed at RTL freeze: 3,557.64 x 2,380.00 um die
min = 8460000
max = 8470000

[[goal]]
figure = "power_mw"            # workload power at tt, the refine bank at its refine passes: release 1.0 gave 305.1 mW
max = 255
