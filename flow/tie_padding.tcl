# Tie cell padding

# Keep a site free on both sides of every tie cell, because conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
