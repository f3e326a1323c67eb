# Refine bank partition

export PLATFORM = sky130hd
export DESIGN_NAME = acq_refine
export DESIGN_NICKNAME = acq_refine
export FLOW_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(FLOW_ROOT)/flow

# Synthesis
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(FLOW_ROOT)/constraints/acq_refine_func.sdc
export FLOW_SDC = $(SDC_FILE)

# Corners
export PDK_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Floorplan
include $(FLOW_ROOT)/flow/floorplan.mk
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = $(PARTITION_MARGIN_X) $(PARTITION_MARGIN_Y) \
                   $(shell echo "$(PARTITION_WIDTH) - $(PARTITION_MARGIN_X)" | bc) \
                   $(shell echo "$(PARTITION_HEIGHT) - $(PARTITION_MARGIN_Y)" | bc)
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/acq_refine/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/acq_refine/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Scan: inputs that enter through synchronizers
export SCAN_ASYNC_INPUTS =

# Placement
# Spread the cells evenly and place for wire length alone: the strip's horizontal layers bound it, and timing
# has half a nanosecond to spare
export PLACE_DENSITY_LB_ADDON = 0.05
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_hook.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/tie_padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/tie_padding.tcl

# Spare cells, placed before the chains are stitched: kit cell and count of a cluster
include $(FLOW_ROOT)/flow/spares.mk
export SPARE_MIX = inv_2 2 buf_4 2 xor2_1 2 nor2_1 2 o21ai_1 2 a21oi_1 2 nand2_1 1 mux2_1 1 diode_2 1
export SPARE_FLOPS = clk_core 2
# The partition's core is rows alone, so its grid squares hold their clusters in the middle already
export SPARE_CENTRE_ROUNDS = 0
export SPARE_UNITS =

# Repair
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Clock tree
# Bound the skew, since the tree builder would otherwise spend up to a tenth of the period on timing, and the
# registers of both levels must stay within 0.6 ns of each other
export CTS_ARGS = -max_skew 0.15 -buf_list {$(CTS_CELLS)}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/tie_padding.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/tie_padding.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl

# Finish
# Leave static drop to the sign-off, which feeds the grid at its real pins
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Finish
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_checks.tcl
