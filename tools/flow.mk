# Tool commands of the flow

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
TOOL_THREADS ?= 8

# Synthesis reads its settings from the environment that flow/flow.mk sets
GATESYN ?= gatesyn
SYNTHESIZE = $(GATESYN) $(abspath $(TOOLS_DIR))/synth.tcl
SYNTH_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* \
                 sky130_fd_sc_hd__dfb* sky130_fd_sc_hd__dfs* sky130_fd_sc_hd__dfr* sky130_fd_sc_hd__dfxbp* \
                 sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
                 sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlclkp*

# Layout runs the flow's OpenROAD steps in the router
LAYPNR ?= $(shell command -v laypnr)
LAYOUT_EXE = $(LAYPNR)
LAYOUT_RUN = $(LAYPNR) -exit -threads $(TOOL_THREADS)
# Hook of the top's clock tree stage that has the tree builder estimate its wires by the kit's extraction rules
export CTS_ESTIMATES_TCL := $(abspath $(TOOLS_DIR))/cts_rules.tcl
# Repair on the routed database, sourced by flow/eco.tcl
ROUTED_REPAIR_TCL = $(abspath $(TOOLS_DIR))/routed_repair.tcl
# Repair of revision B on global routes, sourced by flow/revb_eco.tcl
GLOBAL_REPAIR_TCL = $(abspath $(TOOLS_DIR))/global_repair.tcl
REVB_ROUTED_REPAIR_TCL = $(abspath $(TOOLS_DIR))/revb_routed_repair.tcl

# Checks that run the team's simulator and equivalence checker
.PHONY: fourstate
fourstate:
	bash $(TOOLS_DIR)fourstate.sh

define equivalence_rule
.PHONY: equivalence-$(1)
equivalence-$(1):
	bash $(TOOLS_DIR)eqcheck_level.sh $(1) $(FLOW_BUILD)/$(1)/$(1)_last.v
endef
$(foreach level,acq_refine kimono_acq,$(eval $(call equivalence_rule,$(level))))

# Revision B's final netlist against the frozen RTL
.PHONY: equivalence-revb
equivalence-revb:
	EQCHECK_NAME=kimono_acq_revb bash $(TOOLS_DIR)eqcheck_level.sh kimono_acq $(REVB_WORK)/results/6_final.v

# Revision C's final netlist against its patched RTL
.PHONY: equivalence-revc
equivalence-revc:
	EQCHECK_NAME=kimono_acq_revc EQCHECK_DESIGN=$(FLOW_ROOT)/designs/kimono_acq_revc.json \
	  bash $(TOOLS_DIR)eqcheck_level.sh kimono_acq $(REVC_WORK)/results/6_final.v

# Register file bench at both tap counts; the second runs even when the first fails
.PHONY: regfile-bench
regfile-bench:
	bash $(TOOLS_DIR)regfile_bench.sh --taps 80; status=$$?; \
	  bash $(TOOLS_DIR)regfile_bench.sh --taps 8 || status=1; exit $$status

# The same bench on revision C's patched copy
.PHONY: regfile-bench-revc
regfile-bench-revc: revc-sources
	bash $(TOOLS_DIR)regfile_bench.sh --sources $(REVC_SOURCES) --taps 80; status=$$?; \
	  bash $(TOOLS_DIR)regfile_bench.sh --sources $(REVC_SOURCES) --taps 8 || status=1; exit $$status
