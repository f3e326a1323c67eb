# Kimono-ACQ refine bank partition: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 70000                  # twice the partition's own size at 80 taps, 34,536 cells at RTL freeze

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail; the top holds the other 2%

[routing]
top_layer = "met4"             # signals on met1 to met4

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]
