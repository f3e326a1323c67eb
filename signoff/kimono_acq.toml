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
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "In test mode the reset pins bypass their synchronizers, and the tester holds them still while it shifts."
