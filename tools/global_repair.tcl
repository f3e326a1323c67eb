# Repair of revision B on global routes in the router

# Keep every register as it is, and leave the cells that the repair does not change where they stand
set_opt_config -copy_registers off
repair_timing -setup -setup_margin 0.4 -skip_cell_moves
