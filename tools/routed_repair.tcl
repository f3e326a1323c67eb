# Routed repair of a level in the router: setup, hold, slew and load on extracted wires, routing each round
# again. flow/eco.tcl sources this file with the design loaded and extracted, and $rules naming the
# extraction rules.
repair_routed_timing -setup_margin 0.02 -hold_margin 0.02 -extract_args [list -ext_model_file $rules] \
  -design_args {-slew_margin 10 -cap_margin 10} -route_args [list -output_drc $::env(ECO_DIR)/route_drc.rpt]
