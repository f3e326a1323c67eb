# Well taps

# Cut the rows around macros, drop row pieces too short for a tap, and tap every row at 14 um
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 2.0 -halo_width_y 2.72 -row_min_width 14.0
