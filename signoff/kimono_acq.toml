# Kimono-ACQ top level

include = "signoff/kimono_acq.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/flow/kimono_acq/results/sky130hd/kimono_acq/base/1_2_yosys.v"
def = "build/flow/kimono_acq/results/sky130hd/kimono_acq/base/6_final.def"
gds = "build/flow/kimono_acq/results/sky130hd/kimono_acq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kimono_acq_func.sdc", "constraints/func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kimono_acq_shift.sdc"]

# Supply feed at the west and east ends of every met5 strap, where the chip's grid joins the block
[power]
sources.VDD = [
  ["met5", 1.00, 65.28], ["met5", 3609.08, 65.28], ["met5", 1.00, 119.68], ["met5", 3609.08, 119.68],
  ["met5", 1.00, 174.08], ["met5", 3609.08, 174.08], ["met5", 1.00, 228.48], ["met5", 3609.08, 228.48],
  ["met5", 1.00, 282.88], ["met5", 3609.08, 282.88], ["met5", 1.00, 337.28], ["met5", 3609.08, 337.28],
  ["met5", 1.00, 391.68], ["met5", 3609.08, 391.68], ["met5", 1.00, 446.08], ["met5", 3609.08, 446.08],
  ["met5", 1.00, 500.48], ["met5", 3609.08, 500.48], ["met5", 1.00, 554.88], ["met5", 3609.08, 554.88],
  ["met5", 1.00, 609.28], ["met5", 3609.08, 609.28], ["met5", 1.00, 663.68], ["met5", 3609.08, 663.68],
  ["met5", 1.00, 718.08], ["met5", 3609.08, 718.08], ["met5", 1.00, 772.48], ["met5", 3609.08, 772.48],
  ["met5", 1.00, 826.88], ["met5", 3609.08, 826.88], ["met5", 1.00, 881.28], ["met5", 3609.08, 881.28],
  ["met5", 1.00, 935.68], ["met5", 3609.08, 935.68], ["met5", 1.00, 990.08], ["met5", 3609.08, 990.08],
  ["met5", 1.00, 1044.48], ["met5", 3609.08, 1044.48], ["met5", 1.00, 1098.88], ["met5", 3609.08, 1098.88],
  ["met5", 1.00, 1153.28], ["met5", 3609.08, 1153.28], ["met5", 1.00, 1207.68], ["met5", 3609.08, 1207.68],
  ["met5", 1.00, 1262.08], ["met5", 3609.08, 1262.08], ["met5", 1.00, 1316.48], ["met5", 3609.08, 1316.48],
  ["met5", 1.00, 1370.88], ["met5", 3609.08, 1370.88], ["met5", 1.00, 1425.28], ["met5", 3609.08, 1425.28],
  ["met5", 1.00, 1479.68], ["met5", 3609.08, 1479.68], ["met5", 1.00, 1534.08], ["met5", 3609.08, 1534.08],
  ["met5", 1.00, 1588.48], ["met5", 3609.08, 1588.48], ["met5", 1.00, 1642.88], ["met5", 3609.08, 1642.88],
  ["met5", 1.00, 1697.28], ["met5", 3609.08, 1697.28], ["met5", 1.00, 1751.68], ["met5", 3609.08, 1751.68],
  ["met5", 1.00, 1806.08], ["met5", 3609.08, 1806.08], ["met5", 1.00, 1860.48], ["met5", 3609.08, 1860.48],
  ["met5", 1.00, 1914.88], ["met5", 3609.08, 1914.88], ["met5", 1.00, 1969.28], ["met5", 3609.08, 1969.28],
  ["met5", 1.00, 2023.68], ["met5", 3609.08, 2023.68], ["met5", 1.00, 2078.08], ["met5", 3609.08, 2078.08],
  ["met5", 1.00, 2132.48], ["met5", 3609.08, 2132.48], ["met5", 1.00, 2186.88], ["met5", 3609.08, 2186.88],
  ["met5", 1.00, 2241.28], ["met5", 3609.08, 2241.28], ["met5", 1.00, 2295.68], ["met5", 3609.08, 2295.68],
  ["met5", 1.00, 2350.08], ["met5", 3609.08, 2350.08],
]
sources.VSS = [
  ["met5", 1.00, 38.08], ["met5", 3609.08, 38.08], ["met5", 1.00, 92.48], ["met5", 3609.08, 92.48],
  ["met5", 1.00, 146.88], ["met5", 3609.08, 146.88], ["met5", 1.00, 201.28], ["met5", 3609.08, 201.28],
  ["met5", 1.00, 255.68], ["met5", 3609.08, 255.68], ["met5", 1.00, 310.08], ["met5", 3609.08, 310.08],
  ["met5", 1.00, 364.48], ["met5", 3609.08, 364.48], ["met5", 1.00, 418.88], ["met5", 3609.08, 418.88],
  ["met5", 1.00, 473.28], ["met5", 3609.08, 473.28], ["met5", 1.00, 527.68], ["met5", 3609.08, 527.68],
  ["met5", 1.00, 582.08], ["met5", 3609.08, 582.08], ["met5", 1.00, 636.48], ["met5", 3609.08, 636.48],
  ["met5", 1.00, 690.88], ["met5", 3609.08, 690.88], ["met5", 1.00, 745.28], ["met5", 3609.08, 745.28],
  ["met5", 1.00, 799.68], ["met5", 3609.08, 799.68], ["met5", 1.00, 854.08], ["met5", 3609.08, 854.08],
  ["met5", 1.00, 908.48], ["met5", 3609.08, 908.48], ["met5", 1.00, 962.88], ["met5", 3609.08, 962.88],
  ["met5", 1.00, 1017.28], ["met5", 3609.08, 1017.28], ["met5", 1.00, 1071.68], ["met5", 3609.08, 1071.68],
  ["met5", 1.00, 1126.08], ["met5", 3609.08, 1126.08], ["met5", 1.00, 1180.48], ["met5", 3609.08, 1180.48],
  ["met5", 1.00, 1234.88], ["met5", 3609.08, 1234.88], ["met5", 1.00, 1289.28], ["met5", 3609.08, 1289.28],
  ["met5", 1.00, 1343.68], ["met5", 3609.08, 1343.68], ["met5", 1.00, 1398.08], ["met5", 3609.08, 1398.08],
  ["met5", 1.00, 1452.48], ["met5", 3609.08, 1452.48], ["met5", 1.00, 1506.88], ["met5", 3609.08, 1506.88],
  ["met5", 1.00, 1561.28], ["met5", 3609.08, 1561.28], ["met5", 1.00, 1615.68], ["met5", 3609.08, 1615.68],
  ["met5", 1.00, 1670.08], ["met5", 3609.08, 1670.08], ["met5", 1.00, 1724.48], ["met5", 3609.08, 1724.48],
  ["met5", 1.00, 1778.88], ["met5", 3609.08, 1778.88], ["met5", 1.00, 1833.28], ["met5", 3609.08, 1833.28],
  ["met5", 1.00, 1887.68], ["met5", 3609.08, 1887.68], ["met5", 539.55, 1902.30], ["met5", 1163.37, 1902.30],
  ["met5", 1272.33, 1902.30], ["met5", 1977.57, 1902.30], ["met5", 2086.53, 1902.30], ["met5", 2791.77, 1902.30],
  ["met5", 2900.73, 1902.30], ["met5", 3598.96, 1902.30], ["met5", 1.00, 1942.08], ["met5", 3609.08, 1942.08],
  ["met5", 1.00, 1996.48], ["met5", 3609.08, 1996.48], ["met5", 1.00, 2050.88], ["met5", 3609.08, 2050.88],
  ["met5", 1.00, 2105.28], ["met5", 3609.08, 2105.28], ["met5", 1.00, 2159.68], ["met5", 3609.08, 2159.68],
  ["met5", 1.00, 2214.08], ["met5", 3609.08, 2214.08], ["met5", 1.00, 2268.48], ["met5", 3609.08, 2268.48],
  ["met5", 1.00, 2322.88], ["met5", 3609.08, 2322.88], ["met5", 1.00, 2377.28], ["met5", 3609.08, 2377.28],
]

# SRAMs: the kit's Liberty and GDS, a run-time LEF with gate areas on the inputs, and the project's models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The refine bank, hardened on its own
[[macro]]
name = "acq_refine"
lef = "build/flow/acq_refine/results/sky130hd/acq_refine/base/acq_refine.lef"
gds = "build/flow/acq_refine/results/sky130hd/acq_refine/base/6_final.gds"
lib = { slow = "build/flow/acq_refine/results/sky130hd/acq_refine/base/acq_refine_slow.lib", typical = "build/flow/acq_refine/results/sky130hd/acq_refine/base/acq_refine_typ.lib", fast = "build/flow/acq_refine/results/sky130hd/acq_refine/base/acq_refine_fast.lib" }

# Clock and reset pins, test pins in functional mode, and every pin in shift mode
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM views limit the address and mask pins to 0.04 ns of slew, which no cell meets at ss (a buf_16 gives 0.047 ns). The pins are driven by the wrapper's own flops beside them and held to the constraints' limit."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops, chains and lockup latches are added in the layout."

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "The registers are 32-bit words, and the interface ignores address bits 1:0."

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "The slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from clk_core to clk_axi."

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "An outside pin, asserted and released through the two-flop synchronizer u_core_reset on clk_core."

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
modes = ["func"]
reason = "An outside pin, asserted and released through the two-flop synchronizer u_axi_reset on clk_axi."

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "In test mode the reset pins bypass their synchronizers, and the tester holds them still while it shifts. rst_axi_n is not named, because the sign-off does not search the shift mode and finds no crossing of it to list."
