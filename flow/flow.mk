# Layout flow targets

FLOW_ROOT ?= $(CURDIR)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
LEVELS := acq_refine kimono_acq
PARTITION := acq_refine
PDK_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

include $(FLOW_ROOT)/tools/flow.mk

# RTL of each level, from the design files
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_kimono_acq ?= $(call design_files,$(FLOW_ROOT)/design.json)
RTL_acq_refine ?= $(call design_files,$(FLOW_ROOT)/designs/acq_refine.json)

# Run-time SRAM views
VIEWS := $(FLOW_BUILD)/views
SRAM_VIEWS := $(foreach m,$(SRAM_MACROS),$(VIEWS)/$(m).lef $(VIEWS)/$(m).lib)

$(SRAM_VIEWS) &: $(FLOW_ROOT)/flow/sram_views.py
	python3 $(FLOW_ROOT)/flow/sram_views.py $(SRAM_DIR) $(VIEWS) $(SRAM_MACROS)

.PHONY: views
views: $(SRAM_VIEWS)

# Flow folders of each level
results = $(FLOW_BUILD)/$(1)/results/sky130hd/$(1)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) \
       DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
       OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) \
       -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

# Macros that synthesis reads, with the partition's slow view once the partition is placed
SYNTH_MACRO_LIBS_acq_refine :=
SYNTH_MACRO_LIBS_kimono_acq = $(foreach m,$(SRAM_MACROS),$(VIEWS)/$(m).lib) \
                              $(call results,$(PARTITION))/$(PARTITION)_slow.lib
SYNTH_BLACKBOXES_acq_refine :=
SYNTH_BLACKBOXES_kimono_acq := $(PARTITION)

# Partition views from its routed database, one corner a session
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_LIB_slow = $(PDK_LIB_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ABSTRACT_LIB_typ = $(PDK_LIB_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ABSTRACT_LIB_fast = $(PDK_LIB_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# The kit's extraction rules of each corner, which the sign-off uses: maximum RC at the slow corner, minimum at
# the fast one. The flow's own parasitics follow the platform's rules, which read the partition's tree about
# 0.2 ns faster at the slow corner.
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
ABSTRACT_RULES_slow = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
ABSTRACT_RULES_typ = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
ABSTRACT_RULES_fast = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# Extractor of the views' parasitics: OpenROAD's (openroad, flow/view_parasitics.tcl), whose parasitics equal the
# sign-off's, or the router's own (router), which the release 1.1 build used. With the router's the views put the
# partition's registers 32 to 50 ps earlier than the flat check does (make view-insertion), since it gives the
# cuts no resistance and reads the wires lighter; with OpenROAD's they agree to 1 ps. The extractor is written
# beside the views, and the hand-off takes only views of the extractor that it is given.
ABSTRACT_EXTRACTOR ?= openroad
define view_parasitics
	VIEW_PX_LEFS="$(PICTURE_LEFS_$(PARTITION))" VIEW_PX_DEF=$(call results,$(PARTITION))/$(ABSTRACT_SOURCE).def \
	VIEW_PX_CORNER=$(1) VIEW_PX_RULES=$(ABSTRACT_RULES_$(1)) VIEW_PX_SPEF=$(call results,$(PARTITION))/$(PARTITION)_$(1).spef \
	openroad -exit -no_splash -threads $(TOOL_THREADS) $(FLOW_ROOT)/flow/view_parasitics.tcl \
	  > $(FLOW_BUILD)/$(PARTITION)/view_parasitics_$(1).log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(PARTITION)/view_parasitics_$(1).log; exit 1)
	grep -h '^view parasitics:' $(FLOW_BUILD)/$(PARTITION)/view_parasitics_$(1).log
endef

.PHONY: views-$(PARTITION)
views-$(PARTITION):
	sed '/^set_driving_cell/d' $(FLOW_ROOT)/constraints/$(PARTITION)_func.sdc > $(FLOW_BUILD)/$(PARTITION)/views.sdc
	$(foreach corner,slow typ fast,$(call abstract_corner,$(corner)))
	echo $(ABSTRACT_EXTRACTOR) > $(call results,$(PARTITION))/$(PARTITION)_extractor.txt

define abstract_corner
	$(if $(filter openroad,$(ABSTRACT_EXTRACTOR)),$(call view_parasitics,$(1)))
	ABSTRACT_NAME=$(PARTITION) ABSTRACT_CORNER=$(1) ABSTRACT_LIB=$(ABSTRACT_LIB_$(1)) \
	ABSTRACT_ODB=$(call results,$(PARTITION))/$(ABSTRACT_SOURCE).odb ABSTRACT_RULES=$(ABSTRACT_RULES_$(1)) \
	$(if $(filter openroad,$(ABSTRACT_EXTRACTOR)),ABSTRACT_SPEF=$(call results,$(PARTITION))/$(PARTITION)_$(1).spef) \
	ABSTRACT_SDC=$(FLOW_BUILD)/$(PARTITION)/views.sdc ABSTRACT_DIR=$(call results,$(PARTITION)) \
	$(LAYOUT_RUN) $(FLOW_ROOT)/flow/abstract.tcl > $(FLOW_BUILD)/$(PARTITION)/views_$(1).log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(PARTITION)/views_$(1).log; exit 1)
	grep -h '^views:' $(FLOW_BUILD)/$(PARTITION)/views_$(1).log

endef

.PHONY: partition-views-ready
partition-views-ready:
	@test -f $(call results,$(PARTITION))/$(PARTITION).lef -a -f $(call results,$(PARTITION))/$(PARTITION)_slow.lib \
	  || (echo "flow: the top needs the partition's views; make route-$(PARTITION) views-$(PARTITION) first"; exit 1)

# Supply feed points of both sign-off configurations, from the top's routed DEF. The partition is fed where the
# top's met5 straps cross its met4 pins, so its block follows the top's layout and the partition's LEF.
TOP_FINAL_DEF = $(call results,kimono_acq)/6_final.def
.PHONY: power-sources check-power-sources-case
power-sources:
	python3 $(FLOW_ROOT)/flow/power_sources.py $(TOP_FINAL_DEF) $(FLOW_ROOT)/signoff/kimono_acq.toml
	python3 $(FLOW_ROOT)/flow/power_sources.py $(TOP_FINAL_DEF) $(FLOW_ROOT)/signoff/$(PARTITION).toml \
	  --partition $(call results,$(PARTITION))/$(PARTITION).lef

POWER_SOURCES_CASE = $(FLOW_ROOT)/tests/cases/power_sources_bad
POWER_SOURCES_OUT = $(FLOW_ROOT)/build/power_sources
check-power-sources-case:
	mkdir -p $(POWER_SOURCES_OUT)
	cp $(FLOW_ROOT)/signoff/$(PARTITION).toml $(POWER_SOURCES_OUT)/$(PARTITION).toml
	$(foreach case,unparsed missed,! python3 $(FLOW_ROOT)/flow/power_sources.py $(POWER_SOURCES_CASE)/$(case).def \
	  $(POWER_SOURCES_OUT)/$(PARTITION).toml --partition $(POWER_SOURCES_CASE)/$(PARTITION).lef \
	  > $(POWER_SOURCES_OUT)/$(case).log 2>&1 &&) true
	grep -q 'unparsed.def:16: unparsed line' $(POWER_SOURCES_OUT)/unparsed.log
	grep -q 'no met5 strap of VDD crosses a met4 pin of u_refine at a via' $(POWER_SOURCES_OUT)/missed.log
	cmp -s $(FLOW_ROOT)/signoff/$(PARTITION).toml $(POWER_SOURCES_OUT)/$(PARTITION).toml
	@echo "the feed script rejected both bad cases; see $(POWER_SOURCES_OUT)"

# Pictures, drawn by OpenROAD from a DEF of the router
PICTURE_LEFS_acq_refine = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                          $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
PICTURE_LEFS_kimono_acq = $(PICTURE_LEFS_acq_refine) $(foreach m,$(SRAM_MACROS),$(VIEWS)/$(m).lef) \
                          $(call results,$(PARTITION))/$(PARTITION).lef
PICTURE_RESOLUTION_kimono_acq = 3.0
PICTURE_RESOLUTION_acq_refine = 2.0

# Libraries of the repair on the routed level
FILL_CELL_LIST = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
ECO_SLOW_LIBS_acq_refine = $(PDK_LIB_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_FAST_LIBS_acq_refine = $(PDK_LIB_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO_SLOW_LIBS_kimono_acq = $(ECO_SLOW_LIBS_acq_refine) $(foreach m,$(SRAM_MACROS),$(VIEWS)/$(m).lib) \
                           $(call results,$(PARTITION))/$(PARTITION)_slow.lib
ECO_FAST_LIBS_kimono_acq = $(ECO_FAST_LIBS_acq_refine) $(foreach m,$(SRAM_MACROS),$(VIEWS)/$(m).lib) \
                           $(call results,$(PARTITION))/$(PARTITION)_fast.lib
ECO_RC_RULES = $(ABSTRACT_RULES_slow)
ECO_MAX_TRANSITION_acq_refine =
# 0.5 ns, set after one repeater's input read 0.789 ns at the sign-off against its limit of 0.75 (run T38). That
# input is on test_mode's tree, which the repair did not see while it held the port at 0, and it read 0.790 ns
# at 0.5 as well (run T39): the top now leaves the port free in the repair (ECO_HOLD_TEST_MODE).
ECO_MAX_TRANSITION_kimono_acq = 0.5
# Hold test_mode at 0 in the routed repair (1), or leave its paths out and the port a signal (0); see flow/eco.tcl
ECO_HOLD_TEST_MODE_acq_refine = 1
ECO_HOLD_TEST_MODE_kimono_acq = 0

# Clock balance of the top on the sign-off's extraction (flow/clock_balance.tcl), on the first route. The plan
# measures in OpenROAD, whose extraction with the kit's rules is the sign-off's: on run T28's routed top the
# router's own extraction put the clk_axi registers 0.07 ns after the top's earliest, where the sign-off's puts
# them 0.16 ns before. The router puts the plan into the clock tree stage's database, and the top is routed again
# from there before its repair (balance-kimono_acq).
# The skew aim leaves 0.15 ns of the 0.6 ns limit to routing and repair. The plan first sizes up the tree cells
# above the sinks that lie beyond the insertion aim, and never delays an SRAM pin beyond 3.97 ns. The routed repair
# after the plan adds about 0.05 ns of insertion and 0.035 ns of skew (run T39: plan 3.864 ns and 0.518 ns, sign-off
# 3.914 ns and 0.552 ns), so an aim of 3.80 ns keeps at least 0.1 ns of both limits after it (3.88 kept 0.086 ns
# and 0.048 ns).
# The partition counts by the clock tree arcs of its slow view at its pin's slew, as the tree builder and the
# sign-off read it. Measured alone from its own constraints it had counted its port's driving cell too, 0.05 ns
# later than the flat check (2.201 to 2.324 ns from the pin against 2.149 to 2.275 ns on the release layout).
BALANCE_kimono_acq = 1
BALANCE_SKEW_AIM = 0.45
BALANCE_INSERTION_AIM = 3.80
BALANCE_INSERTION_LIMIT = 3.97
# A tree cell that the plan resizes or adds may leave at most 0.40 ns of slew at the clock pins that it drives at
# the slow corner, below the routed repair's aim (0.45 ns): in the trial T77 the partition's clock pin driver,
# weakened to clkinv_1, left 0.61 ns there, and a parent sized up to buf_16 left 0.65 ns at its own input, which
# the repair may not mend on the held tree.
BALANCE_SLEW_LIMIT = 0.40
BALANCE_CELLS = $(foreach c,clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s15_1 clkdlybuf4s18_1 \
                  clkdlybuf4s25_1 clkdlybuf4s50_1,sky130_fd_sc_hd__$(c))
BALANCE_RUN = BAL_DIR=$(FLOW_BUILD)/kimono_acq/eco/balance BAL_SKEW_AIM=$(BALANCE_SKEW_AIM) \
              BAL_INSERTION_AIM=$(BALANCE_INSERTION_AIM) BAL_INSERTION_LIMIT=$(BALANCE_INSERTION_LIMIT) \
              BAL_SLEW_LIMIT=$(BALANCE_SLEW_LIMIT) \
              BAL_CELLS="$(BALANCE_CELLS)" BAL_RULES=$(ECO_RC_RULES) \
              openroad -exit -no_splash -threads $(TOOL_THREADS) $(FLOW_ROOT)/flow/clock_balance.tcl

define clock_balance
	mkdir -p $(FLOW_BUILD)/kimono_acq/eco/balance
	STAGE_ODB=$(call results,kimono_acq)/5_route.odb STAGE_DEF=$(FLOW_BUILD)/kimono_acq/eco/balance/routed.def \
	$(LAYOUT_RUN) $(FLOW_ROOT)/flow/write_def.tcl > $(FLOW_BUILD)/kimono_acq/eco/balance/def.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/kimono_acq/eco/balance/def.log; exit 1)
	BAL_LEFS="$(PICTURE_LEFS_kimono_acq)" BAL_LIBS="$(ECO_SLOW_LIBS_kimono_acq)" \
	BAL_DEF=$(FLOW_BUILD)/kimono_acq/eco/balance/routed.def BAL_SDC=$(call results,kimono_acq)/5_route.sdc \
	BAL_PARTITION_PIN=u_refine/clk_core BAL_PARTITION_VIEW=$(call results,$(PARTITION))/$(PARTITION)_slow.lib \
	BAL_PLAN=$(FLOW_BUILD)/kimono_acq/eco/clock_plan.tcl \
	$(BALANCE_RUN) > $(FLOW_BUILD)/kimono_acq/eco/balance/top.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/kimono_acq/eco/balance/top.log; exit 1)
	grep -h '^balance:' $(FLOW_BUILD)/kimono_acq/eco/balance/top.log
endef

# The balance plan, measured on the routed top, goes into the database of the clock tree stage
# (flow/clock_plan.tcl), and the top is routed again from there. The first route is kept as 5_route_first.odb.
.PHONY: balance-kimono_acq
balance-kimono_acq:
	$(clock_balance)
	cp $(call results,kimono_acq)/5_route.odb $(call results,kimono_acq)/5_route_first.odb
	PLAN_LIBS="$(ECO_SLOW_LIBS_kimono_acq)" PLAN_ODB=$(call results,kimono_acq)/4_cts.odb \
	PLAN_FILE=$(FLOW_BUILD)/kimono_acq/eco/clock_plan.tcl \
	$(LAYOUT_RUN) $(FLOW_ROOT)/flow/clock_plan.tcl > $(FLOW_BUILD)/kimono_acq/eco/balance/plan.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/kimono_acq/eco/balance/plan.log; exit 1)
	grep -h '^plan:' $(FLOW_BUILD)/kimono_acq/eco/balance/plan.log
	$(call ORFS,kimono_acq) route

# Clock tree of the top at a stage, on the tree builder's estimates
TREE_STAGE ?= 4_cts
.PHONY: tree-report
tree-report:
	TREE_LIBS="$(ECO_SLOW_LIBS_kimono_acq)" TREE_ODB=$(call results,kimono_acq)/$(TREE_STAGE).odb \
	TREE_SDC=$(call results,kimono_acq)/$(TREE_STAGE).sdc TREE_PARTITION_PIN=u_refine/clk_core \
	TREE_PARTITION_VIEW=$(call results,$(PARTITION))/$(PARTITION)_slow.lib TREE_ESTIMATES_TCL=$(CTS_ESTIMATES_TCL) \
	CTS_RC_RULES=$(ABSTRACT_RULES_slow) FLOW_SCRIPTS=$(FLOW_ROOT)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	$(LAYOUT_RUN) $(FLOW_ROOT)/flow/tree_report.tcl > $(FLOW_BUILD)/kimono_acq/tree_$(TREE_STAGE).log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/kimono_acq/tree_$(TREE_STAGE).log; exit 1)
	grep -h '^tree:' $(FLOW_BUILD)/kimono_acq/tree_$(TREE_STAGE).log

# Slow libraries for path reports
REPORT_LIBS_acq_refine = $(PDK_LIB_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
REPORT_LIBS_kimono_acq = $(PDK_LIB_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach m,$(SRAM_MACROS),$(VIEWS)/$(m).lib) \
                         $(call results,$(PARTITION))/$(PARTITION)_slow.lib

# Spare cells and the metal revision tie cells, checked after each stage that changes cells: the list of spares
# that the spare script wrote after global placement, and the stage's database
SPARE_REVISION_TIES_kimono_acq = 8
SPARE_REVISION_REACH = 100
SPARE_REPORT_UNITS_kimono_acq = --unit 'u_axi_regs.*' --unit 'u_axi_regs.axi_rdata*' --unit 'u_result_link.*'
define spare_check
	STAGE_ODB=$(2) SPARE_LIST=$(call results,$(1))/spares.txt SPARE_REVISION_TIES=$(SPARE_REVISION_TIES_$(1)) \
	SPARE_REVISION_REACH=$(SPARE_REVISION_REACH) $(LAYOUT_RUN) $(FLOW_ROOT)/flow/spare_check.tcl \
	  > $(3)/spares_$(basename $(notdir $(2))).log 2>&1 \
	  || (grep -h '^spares:' $(3)/spares_$(basename $(notdir $(2))).log; tail -5 $(3)/spares_$(basename $(notdir $(2))).log; exit 1)
	grep -h '^spares:' $(3)/spares_$(basename $(notdir $(2))).log
endef

# Synthesis of a level from the files given, into a folder, with its log
define synthesize
	SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(2) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_CELL_LIB=$(PDK_LIB_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_$(1))" \
	SYNTH_TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	SYNTH_CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	SYNTH_WIRE_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_FILES="$(3)" SYNTH_SDC=$(FLOW_ROOT)/constraints/$(1)_func.sdc \
	$(SYNTHESIZE) > $(4) 2>&1 || (tail -30 $(4); exit 1)
endef

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) picture-$(1) picture-spares-$(1) spare-report-$(1) paths-$(1) route-estimate-$(1) early-$(1) design-$(1)
.PHONY: cts-$(1) route-$(1) eco-$(1) gds-$(1) picture-routed-$(1)

synth-$(1): views $(if $(filter $(1),$(PARTITION)),,partition-views-ready)
	mkdir -p $(FLOW_BUILD)/$(1)
	$(call synthesize,$(1),$(FLOW_BUILD)/$(1)/synth,$(addprefix $(FLOW_ROOT)/,$(RTL_$(1))),$(FLOW_BUILD)/$(1)/synth.log)
	tail -12 $(FLOW_BUILD)/$(1)/synth.log
	mkdir -p $(call results,$(1))
	rm -f $(call results,$(1))/1_synth.odb $(call results,$(1))/1_synth.sdc
	cp $(FLOW_BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp $(FLOW_ROOT)/constraints/$(1)_func.sdc $(call results,$(1))/1_2_yosys.sdc

floorplan-$(1): $(if $(filter $(1),$(PARTITION)),,partition-views-ready)
	rm -f $(call results,$(1))/2_1_floorplan.odb
	$(call ORFS,$(1)) floorplan

# The flow's own 3_place.odb is the placement before repair, so copy the repaired one over it for the clock tree
place-$(1): $(if $(filter $(1),$(PARTITION)),,partition-views-ready)
	$(call ORFS,$(1)) place_repair_timing
	cp $(call results,$(1))/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb
	$(call spare_check,$(1),$(call results,$(1))/3_6_place_repair_timing.odb,$(FLOW_BUILD)/$(1))
	STAGE_ODB=$(call results,$(1))/3_6_place_repair_timing.odb STAGE_DEF=$(FLOW_BUILD)/$(1)/$(1)_placed.def \
	$(LAYOUT_RUN) $(FLOW_ROOT)/flow/write_def.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-report-$(1)

cts-$(1):
	$(call ORFS,$(1)) cts

route-$(1): synth-$(1)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place-$(1)
	$(call ORFS,$(1)) route
	$(if $(BALANCE_$(1)),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) balance-$(1))
	$(call spare_check,$(1),$(call results,$(1))/4_cts.odb,$(FLOW_BUILD)/$(1))
	$(call spare_check,$(1),$(call results,$(1))/5_route.odb,$(FLOW_BUILD)/$(1))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-$(1)
	$(call spare_check,$(1),$(call results,$(1))/5_route.odb,$(FLOW_BUILD)/$(1)/eco)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gds-$(1)

# The first round of the top's repair routes again each net whose wires run more than three times the span of its
# cells, and 300 um, beyond it (flow/eco.tcl)
ECO_DETOUR_FACTOR_kimono_acq = 3

# The repair runs once more, in a session of its own on the database that the first wrote, where the first round
# leaves slew or load misses: on the balanced top (run T30) it left one net at 1.07 ns, and a second round mended it
eco-$(1):
	mkdir -p $(FLOW_BUILD)/$(1)/eco
	for round in 1 2; do \
	  detour=$(ECO_DETOUR_FACTOR_$(1)); [ $$$$round = 1 ] || detour=; \
	  log=$(FLOW_BUILD)/$(1)/eco/eco_$$$$round.log; \
	  ECO_ODB=$(call results,$(1))/5_route.odb ECO_SDC=$(call results,$(1))/5_route.sdc ECO_DIR=$(FLOW_BUILD)/$(1)/eco \
	  ECO_REPAIR_TCL=$(ROUTED_REPAIR_TCL) ECO_SLOW_LIBS="$(ECO_SLOW_LIBS_$(1))" ECO_FAST_LIBS="$(ECO_FAST_LIBS_$(1))" \
	  FILL_CELLS="$(FILL_CELL_LIST)" ECO_MAX_TRANSITION="$(ECO_MAX_TRANSITION_$(1))" ECO_RC_RULES=$(ECO_RC_RULES) \
	  ECO_HOLD_TEST_MODE=$(ECO_HOLD_TEST_MODE_$(1)) \
	  ECO_DETOUR_FACTOR=$$$$detour PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  $(LAYOUT_RUN) $(FLOW_ROOT)/flow/eco.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  grep -h '^eco:' $$$$log; \
	  grep -qE '^eco: left [0-9]+ antenna violations, [1-9][0-9]* slew or load misses' $$$$log || break; \
	done

gds-$(1):
	$(call ORFS,$(1)) finish
	$(call spare_check,$(1),$(call results,$(1))/6_final.odb,$(FLOW_BUILD)/$(1))
	$(if $(filter $(1),$(PARTITION)),python3 $(FLOW_ROOT)/flow/pin_shapes.py $(call results,$(1))/6_final.gds)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) picture-routed-$(1)

picture-routed-$(1):
	PICTURE_LEFS="$(PICTURE_LEFS_$(1))" PICTURE_DEF=$(call results,$(1))/6_final.def \
	PICTURE_PNG=$(FLOW_BUILD)/$(1)/$(1)_routed.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$(1)) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(FLOW_ROOT)/flow/picture_routed.tcl

picture-$(1):
	PICTURE_LEFS="$(PICTURE_LEFS_$(1))" PICTURE_DEF=$(FLOW_BUILD)/$(1)/$(1)_placed.def \
	PICTURE_PNG=$(FLOW_BUILD)/$(1)/$(1)_placed.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$(1)) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(FLOW_ROOT)/flow/picture.tcl

spare-report-$(1):
	python3 $(FLOW_ROOT)/flow/spare_report.py $(FLOW_BUILD)/$(1)/$(1)_placed.def $(SPARE_REPORT_UNITS_$(1))

picture-spares-$(1):
	PICTURE_LEFS="$(PICTURE_LEFS_$(1))" PICTURE_DEF=$(FLOW_BUILD)/$(1)/$(1)_placed.def \
	PICTURE_PNG=$(FLOW_BUILD)/$(1)/$(1)_spares.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$(1)) \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash $(FLOW_ROOT)/flow/picture_spares.tcl

paths-$(1):
	mkdir -p $(FLOW_BUILD)/$(1)/paths
	REPORT_LIBS="$(REPORT_LIBS_$(1))" REPORT_ODB=$(call results,$(1))/3_6_place_repair_timing.odb \
	REPORT_SDC=$(call results,$(1))/3_place.sdc REPORT_DIR=$(FLOW_BUILD)/$(1)/paths \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd $(LAYOUT_RUN) $(FLOW_ROOT)/flow/report_paths.tcl
	python3 $(FLOW_ROOT)/flow/paths_by_unit.py $(FLOW_BUILD)/$(1)/paths

route-estimate-$(1):
	mkdir -p $(FLOW_BUILD)/$(1)/route_estimate
	ESTIMATE_ODB=$(call results,$(1))/3_6_place_repair_timing.odb ESTIMATE_DIR=$(FLOW_BUILD)/$(1)/route_estimate \
	$(LAYOUT_RUN) $(FLOW_ROOT)/flow/route_estimate.tcl > $(FLOW_BUILD)/$(1)/route_estimate/route.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/route_estimate/route.log; exit 1)
	sed -n '/^Layer  *Resource/,/^Total/p' $(FLOW_BUILD)/$(1)/route_estimate/route.log | tail -8
	grep -h 'GRT-9011\|Overflow:' $(FLOW_BUILD)/$(1)/route_estimate/route.log | tail -2

early-$(1):
	signoff run $(FLOW_ROOT)/signoff/$(1).toml --early $(FLOW_BUILD)/$(1)/$(1)_placed.def --out $(FLOW_ROOT)/build/signoff-$(1)-early

design-$(1):
	signoff run $(FLOW_ROOT)/signoff/$(1).toml --only lock,design --out $(FLOW_ROOT)/build/signoff-$(1)-design
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Floorplan and scan check of both placed levels, and of the bad case that it must reject
.PHONY: check-floorplan check-floorplan-case
check-floorplan:
	python3 $(FLOW_ROOT)/tests/check_floorplan.py --top $(FLOW_BUILD)/kimono_acq/kimono_acq_placed.def \
	  --partition $(FLOW_BUILD)/acq_refine/acq_refine_placed.def

check-floorplan-case:
	! python3 $(FLOW_ROOT)/tests/check_floorplan.py --top $(FLOW_ROOT)/tests/cases/floorplan_bad/kimono_acq.def \
	  --partition $(FLOW_ROOT)/tests/cases/floorplan_bad/acq_refine.def

# The spare check on a list that names a missing cell and a flop on the wrong clock, which it must reject
SPARE_CASE = $(FLOW_ROOT)/build/checks/spares_case
.PHONY: check-spares-case
check-spares-case:
	mkdir -p $(SPARE_CASE)
	sed -e '0,/ flop clk_core$$/s// flop clk_axi/' -e '0,/_inv_0 /s//_inv_9 /' \
	  $(call results,$(PARTITION))/spares.txt > $(SPARE_CASE)/spares.txt
	! STAGE_ODB=$(call results,$(PARTITION))/3_6_place_repair_timing.odb SPARE_LIST=$(SPARE_CASE)/spares.txt \
	  $(LAYOUT_RUN) $(FLOW_ROOT)/flow/spare_check.tcl > $(SPARE_CASE)/case.log 2>&1
	grep -q '^spares: FAULT spare_c[0-9]*_sdfxtp_core_[0-9]*: CLK does not reach clk_axi' $(SPARE_CASE)/case.log
	grep -q '^spares: FAULT spare_c[0-9]*_inv_9 is gone' $(SPARE_CASE)/case.log
	@echo "the spare check rejected its bad case; see $(SPARE_CASE)/case.log"

# Everything that the flow builds
.PHONY: clean
clean:
	rm -rf $(FLOW_BUILD) $(foreach level,$(LEVELS),$(FLOW_ROOT)/build/signoff-$(level)-early $(FLOW_ROOT)/build/signoff-$(level)-design)

# Gated SRAM clock branches of one bank column of the routed top, and the share of registers behind gates
.PHONY: picture-sram-clock gated-share
picture-sram-clock:
	PICTURE_LEFS="$(PICTURE_LEFS_kimono_acq)" PICTURE_DEF=$(call results,kimono_acq)/6_final.def \
	PICTURE_WRAPPERS="u_fft1" PICTURE_PNG=$(FLOW_BUILD)/kimono_acq/kimono_acq_sram_clock.png \
	PICTURE_RESOLUTION=0.05 QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash $(FLOW_ROOT)/flow/picture_sram_clock.tcl

gated-share:
	$(foreach level,$(LEVELS),GATED_LEFS="$(PICTURE_LEFS_$(level))" GATED_DEF=$(call results,$(level))/6_final.def \
	  openroad -exit -no_splash $(FLOW_ROOT)/flow/gated_share.tcl | grep '^gated:' &&) true
