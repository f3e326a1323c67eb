# Revision C, a metal-only change of revision B

REVC_SOURCES = $(FLOW_ROOT)/build/revc
REVC_PATCHES = $(wildcard $(FLOW_ROOT)/eco/revc/*.patch)
REVC_WORK = $(FLOW_BUILD)/kimono_acq_revc
REVC_START_DEF = $(REVB_WORK)/results/6_final.def
REVC_START_NETLIST = $(REVB_WORK)/results/6_final.v
REVC_LIBERTY = $(PDK_LIB_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: revc-sources revc-synth revc-map

# Copy the RTL, the bench and the models, and apply revision C's patches to the copy
revc-sources:
	rm -rf $(REVC_SOURCES)
	mkdir -p $(REVC_SOURCES)
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(REVC_SOURCES)/
	mkdir -p $(REVC_SOURCES)/tests
	cp -r $(FLOW_ROOT)/tests/models $(REVC_SOURCES)/tests/
	$(foreach patch,$(REVC_PATCHES),patch --no-backup-if-mismatch -s -p1 -d $(REVC_SOURCES) < $(patch) &&) true
	@echo "revc: $(words $(REVC_PATCHES)) patches applied in $(REVC_SOURCES)"

# Synthesize revision C's RTL as revision A's is, for the equivalence of its layout
revc-synth: revc-sources views partition-views-ready
	mkdir -p $(REVC_WORK)
	$(call synthesize,kimono_acq,$(REVC_WORK)/synth,$(addprefix $(REVC_SOURCES)/,$(RTL_kimono_acq)),$(REVC_WORK)/synth.log)
	tail -4 $(REVC_WORK)/synth.log

# Map the change onto revision B's routed netlist and take the nearest spares
# A spare counts as farther by 100 um for each um of held met1 to met3 wire per square um over its cluster. The
# clusters of channel 1 carry 3.5 to 6.5 um/um2 and those of the port band 0.04 to 0.4, and the new nets of
# channel 1's clusters found no tracks among the held wires (runs C24 and C26).
REVC_DENSITY_WEIGHT ?= 100

# Buffer each new net and each long new branch of a reused net that its driver cannot carry within the slow
# corner's slew limit. A routed um carries 0.22 fF (the sign-off's 238.8 fF on the 1,087 um of run C51's
# eco_full_set_n_5), and a route runs up to 1.5 times the half perimeter of its pins (the same net).
REVC_SLOW_LIBERTY = $(PDK_LIB_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
REVC_WIRE_CAP = 0.22
REVC_DETOUR = 1.5
revc-map:
	@test -f $(REVC_START_DEF) || (echo "revc: no routed revision B at $(REVC_START_DEF)"; exit 1)
	mkdir -p $(REVC_WORK)/map
	python3 $(FLOW_ROOT)/flow/eco_map.py --netlist $(REVC_START_NETLIST) --def $(REVC_START_DEF) \
	  --liberty $(REVC_LIBERTY) --change $(FLOW_ROOT)/eco/revc/change.py \
	  --report $(REVC_WORK)/map/mapping.txt --json $(REVC_WORK)/map/mapping.json --edits $(REVC_WORK)/map/edits.txt \
	  --density-weight $(REVC_DENSITY_WEIGHT) $(if $(REVC_MAP_EXCLUDE),--exclude $(REVC_MAP_EXCLUDE)) \
	  $(if $(REVC_MAP_PROTECT),--protect $(REVC_MAP_PROTECT) --diode-reach $(REVC_DIODE_REACH)) \
	  --slow-liberty $(REVC_SLOW_LIBERTY) --max-slew 0.75 --wire-cap $(REVC_WIRE_CAP) --detour $(REVC_DETOUR)

# Revision C's layout: the edits of an edit list routed on revision B's DEF, with every other wire held
REVC_VARIANT = revc
REVC_RESULTS = $(REVC_WORK)/results/sky130hd/kimono_acq/$(REVC_VARIANT)
REVC_START = $(REVB_WORK)/results/6_final.def
REVC_EDITS ?= $(REVC_WORK)/map/edits.txt
REVC_TAKEN ?= $(REVC_WORK)/eco/edited.txt
REVC_LEFS = $(PICTURE_LEFS_kimono_acq)
# A spare diode joins a net that breaks an antenna rule only within this reach of the gate pin that it protects.
# Clusters stand 190 um apart and hold one or two diodes, so a pin beside a cluster whose diodes are taken reaches
# the next cluster's; a diode more than 100 um from the net's kept pins gets a guide as any far new pin does. A
# diode that far, or one that the router joins over a met4 jog, left the rule's bar at met3 unchanged (run C66).
REVC_DIODE_REACH ?= 150
REVC_RUN = REVC_LEFS="$(REVC_LEFS)" REVC_DIR=$(REVC_WORK)/eco REVC_MIN_LAYER=met1 REVC_MAX_LAYER=met4
REVC_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) \
            DESIGN_CONFIG=$(FLOW_ROOT)/flow/kimono_acq/config.mk WORK_HOME=$(REVC_WORK) FLOW_VARIANT=$(REVC_VARIANT) \
            OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS)

.PHONY: revc-eco revc-finish revc-picture revc-test-edits revc-frozen revc-eco-case revc-prune-case

# Pin the stage to 4 threads whatever the flow uses, so that the router repeats its wires exactly
revc-eco revc-finish: override TOOL_THREADS = 4

# Prune the wires of the pins that the edits take off their nets, route the touched nets in a scratch session,
# splice them into revision B's DEF and check the result
revc-eco:
	@test -f $(REVC_START) || (echo "revc: no revision B DEF at $(REVC_START)"; exit 1)
	@test -f $(REVC_EDITS) || (echo "revc: no edit list at $(REVC_EDITS)"; exit 1)
	rm -rf $(REVC_WORK)/eco $(REVC_WORK)/results
	mkdir -p $(REVC_WORK)/eco
	date +%s > $(REVC_WORK)/eco/start.time
	python3 $(FLOW_ROOT)/flow/revc_prune.py $(REVC_START) $(REVC_EDITS) $(REVC_WORK)/eco/pruned.def \
	  $(foreach lef,$(filter-out %.tlef,$(REVC_LEFS)),--lef $(lef))
	$(REVC_RUN) REVC_START_DEF=$(REVC_WORK)/eco/pruned.def REVC_EDITS=$(REVC_EDITS) \
	  $(LAYOUT_RUN) $(FLOW_ROOT)/flow/revc_eco.tcl > $(REVC_WORK)/eco/route.log 2>&1 \
	  || (tail -30 $(REVC_WORK)/eco/route.log; exit 1)
	python3 $(FLOW_ROOT)/flow/revc_splice.py $(REVC_START) $(REVC_WORK)/eco/routed.def $(REVC_WORK)/eco/touched.txt \
	  $(REVC_WORK)/eco/patched.def
	$(REVC_RUN) REVC_PATCHED_DEF=$(REVC_WORK)/eco/patched.def REVC_TAKEN=$(REVC_TAKEN) REVC_TOUCHED=$(REVC_WORK)/eco/touched.txt \
	  $(LAYOUT_RUN) $(FLOW_ROOT)/flow/revc_check.tcl > $(REVC_WORK)/eco/check.log 2>&1 \
	  || (grep -h '^revc:' $(REVC_WORK)/eco/check.log; tail -30 $(REVC_WORK)/eco/check.log; exit 1)
	grep -h '^revc:' $(REVC_WORK)/eco/route.log $(REVC_WORK)/eco/check.log
	@echo "revc: stage took $$(( $$(date +%s) - $$(cat $(REVC_WORK)/eco/start.time) )) s"

# Write DEF, netlist and GDS from the patched DEF by the flow's final report and GDS merge
revc-finish:
	mkdir -p $(REVC_RESULTS)
	STAGE_LEFS="$(REVC_LEFS)" STAGE_DEF=$(REVC_WORK)/eco/patched.def STAGE_ODB=$(REVC_RESULTS)/6_1_fill.odb \
	  $(LAYOUT_RUN) $(FLOW_ROOT)/flow/write_database.tcl > $(REVC_WORK)/eco/database.log 2>&1 \
	  || (tail -20 $(REVC_WORK)/eco/database.log; exit 1)
	cp $(REVB_WORK)/results/6_final.sdc $(REVC_RESULTS)/6_1_fill.sdc
	cp $(REVC_RESULTS)/6_1_fill.sdc $(REVC_RESULTS)/6_final.sdc
	$(REVC_ORFS) do-6_report do-gds
	mkdir -p $(REVC_WORK)/results
	cp $(REVC_RESULTS)/6_final.def $(REVC_RESULTS)/6_final.gds $(REVC_RESULTS)/6_final.v \
	   $(REVC_RESULTS)/6_final.sdc $(REVC_WORK)/results/

# Picture of the rerouted nets and the taken spares over revision C's layout
revc-picture:
	PICTURE_LEFS="$(REVC_LEFS)" PICTURE_DEF=$(REVC_WORK)/results/6_final.def \
	PICTURE_NETS=$(REVC_WORK)/eco/touched.txt PICTURE_CELLS=$(REVC_TAKEN) \
	PICTURE_PNG=$(REVC_WORK)/revc_rerouted.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_kimono_acq) \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash $(FLOW_ROOT)/flow/picture_revc.tcl

# Test edit list on revision B's DEF: a tie load moved to another tie cell's HI pin, and three long reconnections
REVC_TEST_EDITS = $(FLOW_BUILD)/revc_test/edits.txt
revc-test-edits:
	@test -f $(REVC_START) || (echo "revc: no revision B DEF at $(REVC_START)"; exit 1)
	mkdir -p $(dir $(REVC_TEST_EDITS))
	python3 $(FLOW_ROOT)/flow/revc_test_edits.py $(REVC_START) $(REVC_TEST_EDITS) \
	  $(foreach lef,$(filter-out %.tlef,$(REVC_LEFS)),--lef $(lef))

# Sign-off's frozen, routing and antenna checks of revision C against revision B's DEF
REVC_SIGNOFF = $(FLOW_ROOT)/build/revc_signoff
revc-frozen:
	mkdir -p $(REVC_SIGNOFF)
	python3 $(FLOW_ROOT)/flow/revc_signoff_toml.py $(FLOW_ROOT)/signoff/kimono_acq_revb.toml $(REVC_SIGNOFF)/kimono_acq_revc.toml
	signoff run $(REVC_SIGNOFF)/kimono_acq_revc.toml --only frozen,routing,antenna --out $(REVC_SIGNOFF)/frozen

# Bad case: the stage must refuse a patch whose wires it cannot route clean
# The case of release 1.1's revision B (run C1) routes clean on T59's, so the case takes the synchronizer's mux
# from a spare among channel 1's held wires (run C52).
REVC_CASE_WORK = $(FLOW_BUILD)/kimono_acq_revc_case
revc-eco-case:
	mkdir -p $(REVC_CASE_WORK)
	! $(MAKE) --no-print-directory revc-eco REVC_WORK=$(REVC_CASE_WORK) REVC_EDITS=$(FLOW_ROOT)/tests/revc/channel_mux.txt \
	  > $(REVC_CASE_WORK).log 2>&1
	grep -m1 '^revc: patched layout' $(REVC_CASE_WORK).log
	grep -q '^revc: patched layout: [1-9]' $(REVC_CASE_WORK).log
	@echo "revc: the stage refused the channel 1 case"

# Bad case: the pruning must stop on a wire that it cannot read
REVC_PRUNE_CASE = $(FLOW_BUILD)/revc_prune_case
revc-prune-case:
	mkdir -p $(REVC_PRUNE_CASE)
	! python3 $(FLOW_ROOT)/flow/revc_prune.py $(FLOW_ROOT)/tests/revc/prune_unparsed.def \
	  $(FLOW_ROOT)/tests/revc/prune_unparsed.txt $(REVC_PRUNE_CASE)/pruned.def \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef > $(REVC_PRUNE_CASE).log 2>&1
	grep -q 'prune_unparsed.def:14: unparsed wire' $(REVC_PRUNE_CASE).log
	@echo "revc: the pruning refused the unparsed wire"

.PHONY: revc-bench revc-mutants

# Every bench run of revision C's design description on the patched copy
revc-bench: revc-sources
	bash $(FLOW_ROOT)/tb/run_bench.sh --design designs/kimono_acq_revc.json

# Each mutant of revision C's change must fail at least one run
revc-mutants: revc-sources
	bash $(FLOW_ROOT)/flow/revc_mutants.sh

# Revision C from revision B's routed layout: the change synthesized, mapped onto spares, routed and finished
.PHONY: revc
# A spare whose output pin the base's held wires cover has no access point, and the router names it. A spare under
# a marker that the router cannot clear has pins among more nets than tracks (spare_c146_nor2_2, run C50), or a
# marker beside it stands on a net that it joins (spare_c071_buf_0, run C57). The mapping then leaves such spares
# out and takes the next nearest. A gate pin that the patched layout leaves over an antenna rule gets the nearest
# free spare diode on its net in the next round (specification, section *Revision C*). At most eight rounds, since
# the repeaters on long nets take spares in crowded clusters too.
REVC_EXCLUDE = $(REVC_WORK)/map/excluded.txt
REVC_PROTECT = $(REVC_WORK)/map/protect.txt
revc: revc-synth
	mkdir -p $(REVC_WORK)/map
	: > $(REVC_EXCLUDE)
	: > $(REVC_PROTECT)
	for round in 1 2 3 4 5 6 7 8; do \
	  $(MAKE) --no-print-directory revc-map REVC_MAP_EXCLUDE=$(REVC_EXCLUDE) REVC_MAP_PROTECT=$(REVC_PROTECT) || exit 1; \
	  if $(MAKE) --no-print-directory revc-eco; then break; fi; \
	  blocked=$$( (grep -ho 'No access point for [^ /]*' $(REVC_WORK)/eco/route.log | sed 's/No access point for //'; \
	    grep -ho '^revc: marker on spare_[^ ]*' $(REVC_WORK)/eco/check.log 2>/dev/null | sed 's/revc: marker on //') | sort -u); \
	  antenna=$$(sort -u $(REVC_WORK)/eco/antenna_pins.txt 2>/dev/null | comm -23 - <(sort -u $(REVC_PROTECT))); \
	  [ -n "$$blocked$$antenna" ] && [ $$round -lt 8 ] || exit 1; \
	  echo "revc: round $$round, spares left out: "$$blocked; \
	  echo "revc: round $$round, pins to protect: "$$antenna; \
	  [ -z "$$blocked" ] || echo "$$blocked" >> $(REVC_EXCLUDE); \
	  [ -z "$$antenna" ] || echo "$$antenna" >> $(REVC_PROTECT); \
	done
	$(MAKE) --no-print-directory revc-finish

# Own checks of revision C, as revision B's
$(eval $(call revision_checks,revc,$(REVC_WORK),$(REVC_RESULTS)))
