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

# Name the clock tree's cells, the kit's buffers and inverters of every size. Left to choose, the tree builder kept
# to the buffer family alone once the spare flops stood on the clock roots (CTS-0934), which put the partition's
# registers 3.28 to 3.32 ns from its clock pin (run P22) against 2.16 to 2.18 ns (release build) and the top's 0.8
# to 1.0 ns later (run T53). Named, the partition's tree comes back to 2.17 to 2.20 ns.
export CTS_CELLS = $(foreach cell,buf_1 buf_2 buf_4 buf_6 buf_8 buf_12 buf_16 bufbuf_8 bufbuf_16 \
                     clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16 \
                     inv_1 inv_2 inv_4 inv_6 inv_8 inv_12 inv_16,sky130_fd_sc_hd__$(cell))
