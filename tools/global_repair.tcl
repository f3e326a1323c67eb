# Repair of revision B on global routes in the router

# Keep every register as it is, and leave the cells that the repair does not change where they stand.
# Area is priced low, because the held cells leave the repair only the result link's cones to work on.
# -skip_pin_swap keeps the logic of the cones: the repair of run B8 rebuilt two of them (RSZ-9903), for no gain
# at its worst end, and the sign-off's frozen check then found u_result_link.count[1] to count[3] changed.
set_opt_config -copy_registers off -area_per_period 20
repair_timing -setup -setup_margin 0.5 -skip_cell_moves -skip_pin_swap
