# Refine bank partition

include = "signoff/acq_refine.limits.toml"
design = "designs/acq_refine.json"

# Flow folder of the layouts judged; another can be given with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/acq_refine/results/sky130hd/acq_refine/base/1_2_yosys.v"
def = "$flow/acq_refine/results/sky130hd/acq_refine/base/6_final.def"
gds = "$flow/acq_refine/results/sky130hd/acq_refine/base/6_final.gds"

# The sign-off feeds both supplies over their met4 pins, the straps that the top's met5 straps join, so no
# [power] sources are given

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

[[allow]]
what = "unread_input"
names = ["chip_valid"]
reason = "The chips of a pass arrive without gaps, as the words do, so the partition takes them in step with the words and never reads their valid."
