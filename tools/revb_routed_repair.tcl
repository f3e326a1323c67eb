# Routed repair of revision B in the router

# Aim 0.1 ns above zero and leave the margin for the sign-off's extraction to the repair on global routes,
# because the held cells outside the result link cannot give way to a larger aim
# Its setup rounds keep the logic of the cones as well (-skip_pin_swap), as the repair on global routes does.
repair_routed_timing -setup_margin 0.1 -hold_margin 0.02 -extract_args [list -ext_model_file $rules] \
  -repair_args {-skip_pin_swap} -design_args {-slew_margin 10 -cap_margin 10} -route_args [list -output_drc $::env(ECO_DIR)/route_drc.rpt]
