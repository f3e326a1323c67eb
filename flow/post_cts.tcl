# Port budgets after the clock tree

# Read the constraints again now that the tree is built, so that every port delay counts from the mean
# arrival at the registers, then repair setup and hold against them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
