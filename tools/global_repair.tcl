# Repair of revision B on global routes in the router

# Keep every register as it is, and leave the cells that the repair does not change where they stand.
# Area is priced low, because the held cells leave the repair only the result link's cones to work on.
set_opt_config -copy_registers off -area_per_period 20
repair_timing -setup -setup_margin 0.5 -skip_cell_moves
