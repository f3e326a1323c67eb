# Routed repair of a level in the router: setup, hold, slew and load on extracted wires, routing each round
# again. flow/eco.tcl sources this file with the design loaded and extracted, and $rules naming the
# extraction rules.
# Keep 0.2 ns of setup and 0.08 ns of hold in hand, because the sign-off's extraction read 0.13 ns of setup
# and 0.03 ns of hold worse than this repair's own in runs T18 and T20
repair_routed_timing -setup_margin 0.2 -hold_margin 0.08 -extract_args [list -ext_model_file $rules] \
  -design_args {-slew_margin 10 -cap_margin 10} -route_args [list -output_drc $::env(ECO_DIR)/route_drc.rpt]
