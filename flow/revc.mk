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
revc-map:
	@test -f $(REVC_START_DEF) || (echo "revc: no routed revision B at $(REVC_START_DEF)"; exit 1)
	mkdir -p $(REVC_WORK)/eco
	python3 $(FLOW_ROOT)/flow/eco_map.py --netlist $(REVC_START_NETLIST) --def $(REVC_START_DEF) \
	  --liberty $(REVC_LIBERTY) --change $(FLOW_ROOT)/eco/revc/change.py \
	  --report $(REVC_WORK)/eco/mapping.txt --json $(REVC_WORK)/eco/mapping.json --edits $(REVC_WORK)/eco/edits.txt
