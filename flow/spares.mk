# Spare cell settings of both levels

# Clusters on a grid of at most 190 um, so that every row point lies within 150 um of one, with at most 16
# inputs on a tie cell. The clusters are laid out to reach 15 um less, because the legaliser moves their cells
# and the spare script samples the rows: without it a point of the top's west strip lay 154.8 um from the
# nearest cluster once placed (run T51).
export SPARE_PITCH = 190
export SPARE_REACH = 150
export SPARE_MARGIN = 15
export SPARE_TIE_LOADS = 16
# A cluster in a gap under a soft blockage, which is kept for wires, holds repeaters and diodes alone
export SPARE_BLOCKED_MIX = inv_2 2 buf_4 2 diode_2 2
