# Spare cell settings of both levels

# Clusters on a grid of at most 200 um, so that every row point lies within 150 um of one, with at most 16
# inputs on a tie cell
export SPARE_PITCH = 200
export SPARE_REACH = 150
export SPARE_TIE_LOADS = 16
# A cluster in a gap under a soft blockage, which is kept for wires, holds repeaters and diodes alone
export SPARE_BLOCKED_MIX = inv_2 2 buf_4 2 diode_2 2
