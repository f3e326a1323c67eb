# Kimono-ACQ top level

export PLATFORM = sky130hd
export DESIGN_NAME = kimono_acq
export DESIGN_NICKNAME = kimono_acq
export FLOW_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(FLOW_ROOT)/flow
export FLOW_BUILD ?= $(FLOW_ROOT)/build/flow

# Synthesis
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(FLOW_ROOT)/constraints/kimono_acq_func.sdc
export FLOW_SDC = $(SDC_FILE)

# Macros: run-time SRAM views and the partition's views
export SRAM_VIEWS = $(FLOW_BUILD)/views
export PARTITION_VIEWS = $(FLOW_BUILD)/acq_refine/results/sky130hd/acq_refine/base
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(PARTITION_VIEWS)/acq_refine.lef
export SRAM_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
                   $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
                        $(PARTITION_VIEWS)/6_final.gds

# Corners
export PDK_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS) $(PARTITION_VIEWS)/acq_refine_slow.lib
export FAST_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS) $(PARTITION_VIEWS)/acq_refine_fast.lib

# Floorplan
include $(FLOW_ROOT)/flow/floorplan.mk
export DIE_AREA = 0 0 $(shell echo "$(TOP_CORE_WIDTH) + 2 * $(TOP_MARGIN_X)" | bc) \
                      $(shell echo "$(TOP_CORE_HEIGHT) + 2 * $(TOP_MARGIN_Y)" | bc)
export CORE_AREA = $(TOP_MARGIN_X) $(TOP_MARGIN_Y) \
                   $(shell echo "$(TOP_CORE_WIDTH) + $(TOP_MARGIN_X)" | bc) \
                   $(shell echo "$(TOP_CORE_HEIGHT) + $(TOP_MARGIN_Y)" | bc)
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/kimono_acq/footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/kimono_acq/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/kimono_acq/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Scan: inputs that enter through synchronizers
export SCAN_ASYNC_INPUTS = rst_core_n rst_axi_n

# Placement
# Keep the density low, so that the FFT logic spreads along the channels instead of packing round the middle
# gap, where the global route overflowed
export PLACE_DENSITY ?= 0.40
# Pad every cell by two sites on each side in global placement. Channel 1 carries mostly short nets between
# closely packed cells (813 of the 1,044 nets in its worst 80 x 120 um window were shorter than 300 um), so its
# overflow is local density. A lower density alone left the peak where it was (0.32 and 0.36: 135 to 137%), and
# padding spreads the cells within the channels: two sites read 129% and 4.2% of the die above 100%, three sites
# 118% and 2.1%. Without it global routing ended at 140%, detailed routing took 22 minutes and nets detoured round
# channel 1; with two sites it takes about a minute. Three sites routed in 20 seconds, but their 16% more wire
# put the workload at 257.8 mW, over the 255 mW goal; two sites read 254.7 mW (runs T71 to T82).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_hook.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/tie_padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/tie_padding.tcl

# Spare cells, placed before the chains are stitched: kit cell and count of a cluster
include $(FLOW_ROOT)/flow/spares.mk
# A small mix in every cluster: with 12 cells and a flop in each of 148 clusters, 2,292 spare and tie cells came
# after global placement, and global routing failed at 155% on u_bst1's north edge in channel 1 (run T53b), where
# the release build read 144%. The larger clusters below hold what revision C needs.
export SPARE_MIX = inv_2 1 buf_4 1 nand2_1 1 nor2_1 1 a21oi_1 1 mux2_1 1 diode_2 1
export SPARE_FLOPS = clk_core 1
# Centre the clusters three times in the row points nearest to them. Without it the grid squares that fall
# mostly in a bank put two lines of clusters on the edges of channel 1, beside the banks' pins, and global
# routing failed there at 150% (run T52).
export SPARE_CENTRE_ROUNDS = 3
# Larger clusters beside the logic that the planned revision C joins, the register file's control and read data
# and the result link: cells named, flops of each clock, gates
export SPARE_UNITS = u_axi_regs.* {clk_axi 8 clk_core 4} \
                     {inv_2 8 buf_4 8 nand2_1 18 o21ai_1 8 nor2_1 14 a21oi_1 8 xor2_1 4 mux2_1 8 diode_2 2} \
                     u_axi_regs.axi_rdata* {clk_axi 8 clk_core 4} \
                     {inv_2 8 buf_4 8 nand2_1 18 o21ai_1 8 nor2_1 14 a21oi_1 8 xor2_1 4 mux2_1 8 diode_2 2} \
                     u_result_link.* {clk_core 4} \
                     {inv_2 4 buf_4 4 nand2_1 4 o21ai_1 4 nor2_1 4 a21oi_1 4 xor2_1 4 mux2_1 4 diode_2 2}

# Repair
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.1
# Keep 0.15 ns of setup in hand through placement, so that the routed repair starts near its aim. Without it the
# FFT's long nets came to the routed repair 0.5 ns short, and each of its rounds read worse once routed and was
# taken back (run T36).
export SETUP_SLACK_MARGIN = 0.15

# Clock tree
# The partition's clock pin counts with the insertion delay of its timing view, so the top's registers are
# balanced against the partition's. A skew limit of 0.15 ns left the builder no room beside its reserve for
# routing (its report asked for about 0.52 ns), and it padded every branch to 4.2 ns at the slow corner; with
# 0.52 the tree comes 0.5 ns earlier. Buffers at most 1.5 mm apart keep the trunk's stages fast, and a
# non-default rule on every level above the registers keeps routing from spreading the branches (0.66 ns of
# skew without it, 0.36 ns with it, flat at the slow corner). The slew aim of 0.18 ns at the slow corner keeps
# the registers' clock slew within the sign-off's 150 ps at the typical one, which 0.20 ns missed (158 ps).
# The builder balances by the platform's wire values, and the sign-off's extraction reads its long branches
# 0.3 to 0.4 ns slower, so the routed top is balanced again on that extraction before its repair
# (flow/clock_balance.tcl, run T30).
# The tree builder otherwise picks its cells itself. On the tops built on the partition's views from OpenROAD's
# extraction it kept to two families, with 1.6 and 2.2 times the release tree's leaf buffers (runs T44 and T45),
# and with the spare flops on the clock roots it kept to buffers alone, which put the tree 0.8 to 1.0 ns late
# (run T53). The tree's cells are therefore named (flow/spares.mk).
export CTS_ARGS = -max_skew 0.52 -distance_between_buffers 1500 -max_slew 0.18 -apply_ndr full -buf_list {$(CTS_CELLS)}
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder estimates its wires by the kit's extraction rules of the slow corner, the sign-off's, so
# that it balances the branches as they will be read (the hook of the tools' make include also pads the ties).
export CTS_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export PRE_CTS_TCL = $(CTS_ESTIMATES_TCL)
export POST_CTS_TCL = $(FLOW_SCRIPTS)/kimono_acq/post_cts.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/tie_padding.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl

# Finish
# Leave static drop to the sign-off, which feeds the grid at the ends of the met5 straps
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Finish
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_checks.tcl
