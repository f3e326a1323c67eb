# Routed repair of revision B in the router

# Aim 0.3 ns above zero, because the sign-off's extraction read the result link's paths up to 0.21 ns slower
# than the router's own
repair_routed_timing -setup_margin 0.3 -hold_margin 0.02 -extract_args [list -ext_model_file $rules] \
  -design_args {-slew_margin 10 -cap_margin 10} -route_args [list -output_drc $::env(ECO_DIR)/route_drc.rpt]
