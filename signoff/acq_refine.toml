# Refine bank partition

include = "signoff/acq_refine.limits.toml"
design = "designs/acq_refine.json"

[files]
synth = "build/flow/acq_refine/results/sky130hd/acq_refine/base/1_2_yosys.v"
def = "build/flow/acq_refine/results/sky130hd/acq_refine/base/6_final.def"
gds = "build/flow/acq_refine/results/sky130hd/acq_refine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_refine_func.sdc", "constraints/func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_refine_shift.sdc"]

# Budgets at the boundary with the top, which registers every signal on its side
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops and chains are added in the layout."
