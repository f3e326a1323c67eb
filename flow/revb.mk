# Revision B, an ECO on the routed top

REVB_WORK = $(FLOW_BUILD)/kimono_acq_revb
REVB_VARIANT = revb
REVB_RESULTS = $(REVB_WORK)/results/sky130hd/kimono_acq/$(REVB_VARIANT)
REVB_START = $(call results,kimono_acq)/6_final.odb
REVB_SDC = $(FLOW_ROOT)/constraints/kimono_acq_revb_func.sdc
REVB_BUFFER ?= sky130_fd_sc_hd__buf_8
REVB_SEGMENT ?= 650
REVB_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) \
            DESIGN_CONFIG=$(FLOW_ROOT)/flow/kimono_acq/config.mk WORK_HOME=$(REVB_WORK) FLOW_VARIANT=$(REVB_VARIANT) \
            OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS)

.PHONY: revb revb-eco revb-finish revb-pictures

revb: revb-eco revb-finish revb-pictures

# Run the ECO on a copy of revision A's routed database
revb-eco:
	@test -f $(REVB_START) || (echo "revb: no routed revision A at $(REVB_START)"; exit 1)
	rm -rf $(REVB_WORK)
	mkdir -p $(REVB_RESULTS) $(REVB_WORK)/eco
	cp $(REVB_START) $(REVB_WORK)/eco/revision_a.odb
	REVB_START_ODB=$(REVB_WORK)/eco/revision_a.odb REVB_DIR=$(REVB_RESULTS) ECO_DIR=$(REVB_WORK)/eco \
	REVB_SLOW_LIBS="$(ECO_SLOW_LIBS_kimono_acq)" REVB_FAST_LIBS="$(ECO_FAST_LIBS_kimono_acq)" \
	REVB_SDC="$(REVB_SDC)" REVB_MAX_TRANSITION="$(ECO_MAX_TRANSITION_kimono_acq)" \
	REVB_BUFFER=$(REVB_BUFFER) REVB_SEGMENT=$(REVB_SEGMENT) REVB_REPAIR_TCL=$(REVB_ROUTED_REPAIR_TCL) REVB_GLOBAL_REPAIR_TCL=$(GLOBAL_REPAIR_TCL) \
	FILL_CELLS="$(FILL_CELL_LIST)" PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	$(LAYOUT_RUN) $(FLOW_ROOT)/flow/revb_eco.tcl > $(REVB_WORK)/eco/revb.log 2>&1 \
	  || (tail -30 $(REVB_WORK)/eco/revb.log; exit 1)
	rm -f $(REVB_WORK)/eco/revision_a.odb
	grep -h '^revb:' $(REVB_WORK)/eco/revb.log
	$(call spare_check,kimono_acq,$(REVB_RESULTS)/6_1_fill.odb,$(REVB_WORK)/eco)

# Write the final views and merge the GDS as the flow's finish does, then copy them where sign-off looks
revb-finish:
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc
	$(REVB_ORFS) do-6_report do-gds
	cp $(REVB_RESULTS)/6_final.def $(REVB_RESULTS)/6_final.gds $(REVB_RESULTS)/6_final.v \
	   $(REVB_RESULTS)/6_final.sdc $(REVB_WORK)/results/

# Port band of both revisions
revb-pictures:
	$(foreach revision,a b,PICTURE_LEFS="$(PICTURE_LEFS_kimono_acq)" \
	  PICTURE_DEF=$(if $(filter a,$(revision)),$(call results,kimono_acq),$(REVB_RESULTS))/6_final.def \
	  PICTURE_PNG=$(REVB_WORK)/port_band_$(revision).png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(FLOW_ROOT)/flow/picture_band.tcl &&) true

# Own checks of a later revision: scan shift of every chain, and the clock trees and timing flat across both
# levels with revision B's budgets in the functional mode
define revision_checks
.PHONY: $(1)-scan-shift $(1)-clock-tree $(1)-timing
$(1)-scan-shift:
	cp $(2)/results/6_final.v $(2)/results/$(1)_final.v
	PARTITION_NETLIST=$(call results,acq_refine)/6_final.v \
	STITCH_LOG=$(FLOW_BUILD)/kimono_acq/logs/sky130hd/kimono_acq/base/3_3_place_gp.log \
	  bash $(FLOW_ROOT)/checks/scan_shift/run.sh kimono_acq $(2)/results/$(1)_final.v

$(1)-clock-tree:
	FLAT_OUT_ROOT=$(FLOW_ROOT)/build/checks/clock_tree_$(1) \
	  bash $(FLOW_ROOT)/checks/clock_tree.sh $(call results,acq_refine) $(3)

$(1)-timing:
	FLAT_MODES=func FLAT_SDC="constraints/kimono_acq_revb_func.sdc constraints/func_case.sdc" \
	FLAT_OUT_ROOT=$(FLOW_ROOT)/build/checks/flat_timing_$(1) \
	  bash $(FLOW_ROOT)/checks/flat_timing.sh $(call results,acq_refine) $(3)
	FLAT_MODES=shift FLAT_OUT_ROOT=$(FLOW_ROOT)/build/checks/flat_timing_$(1) \
	  bash $(FLOW_ROOT)/checks/flat_timing.sh $(call results,acq_refine) $(3)
endef
$(eval $(call revision_checks,revb,$(REVB_WORK),$(REVB_RESULTS)))
