# Hand-off views

HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_CORNERS := slow typ fast

# Sign-off corner of each view corner
SIGNOFF_CORNER_slow := ss_100C_1v60
SIGNOFF_CORNER_typ := tt_025C_1v80
SIGNOFF_CORNER_fast := ff_n40C_1v95

# Libraries of a top's timing model, with the partition's view of the same corner
HANDOFF_LIBS = $(ABSTRACT_LIB_$(1)) $(foreach m,$(SRAM_MACROS),$(VIEWS)/$(m).lib) \
               $(call results,$(PARTITION))/$(PARTITION)_$(1).lib

# Modes of a sign-off configuration, the main one first
signoff_modes = $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(m["name"] for m in tomllib.load(open(sys.argv[1], "rb")).get("mode", [])))' $(1))

# Layout inputs of a configuration
layout_inputs = $(2)/6_final.gds $(2)/6_final.odb \
                $(if $(filter $(1),$(PARTITION)),$(2)/$(PARTITION).lef $(2)/$(PARTITION)_extractor.txt \
                  $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(PARTITION)_$(corner).lib),\
                  $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_LIBS,$(corner))))

# Stop on a missing input, naming it
need = test -s $(1) || { echo "handoff: $(2): missing $(1)"; exit 1; }

# Stop on partition views written from another extraction than ABSTRACT_EXTRACTOR's
same_extractor = grep -qx '$(ABSTRACT_EXTRACTOR)' $(1)/$(PARTITION)_extractor.txt || { echo "handoff: $(PARTITION):" \
  "its views were not written from the $(ABSTRACT_EXTRACTOR) extraction ($(1)/$(PARTITION)_extractor.txt);" \
  "make views-$(PARTITION) again"; exit 1; }

# Name, results folder and sign-off folder of one configuration
handoff_rules = $(call handoff_level,$(1),$(2),$(3),$(call signoff_modes,$(FLOW_ROOT)/signoff/$(1).toml))

define handoff_level
HANDOFF_NAMES += $(1)
.PHONY: handoff-$(1)
handoff-$(1): STAGING = $(HANDOFF_DIR)/$(1).partial
handoff-$(1): LOGS = $(HANDOFF_DIR)/logs/$(1)
handoff-$(1):
	@echo "handoff: $(1) from $(2) and $(3)"
	rm -rf $$(STAGING) $(HANDOFF_DIR)/$(1) $$(LOGS)
	@test -d $(3) || { echo "handoff: $(1): no sign-off folder $(3); run signoff run signoff/$(1).toml --out $(3)"; exit 1; }
	@test -n "$(4)" || { echo "handoff: $(1): signoff/$(1).toml lists no mode"; exit 1; }
	@$(foreach file,$(call layout_inputs,$(1),$(2)),$(call need,$(file),$(1)) &&) true
	@$(if $(filter $(1),$(PARTITION)),$(call same_extractor,$(2)),true)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call need,$(3)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef,$(1)) && \
	  $(foreach mode,$(4),$(call need,$(3)/timing/$(mode)/$(SIGNOFF_CORNER_$(corner))/setup.rpt,$(1)) && \
	  $(call need,$(3)/timing/$(mode)/$(SIGNOFF_CORNER_$(corner))/hold.rpt,$(1)) &&)) true
	mkdir -p $$(STAGING) $$(LOGS)

	cp $(2)/6_final.gds $$(STAGING)/$(1).gds
	python3 $(FLOW_ROOT)/flow/merge_sdc.py $(FLOW_ROOT)/signoff/$(1).toml $(1) $$(STAGING)
	HANDOFF_ODB=$(2)/6_final.odb HANDOFF_NETLIST=$$(STAGING)/$(1).v HANDOFF_POWER_NETLIST=$$(STAGING)/$(1)_power.v \
	$(LAYOUT_RUN) $(FLOW_ROOT)/flow/handoff_netlist.tcl > $$(LOGS)/netlist.log 2>&1 || (tail -20 $$(LOGS)/netlist.log; exit 1)
	grep -h '^netlist:' $$(LOGS)/netlist.log
	$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef $$(STAGING)/$(1)_$(corner).spef &&) true
	$(if $(filter $(1),$(PARTITION)),$$(call partition_views,$(2),$$(STAGING)),$$(call top_views,$(1),$(2),$$(STAGING),$$(LOGS),$(firstword $(4))))
	$(foreach mode,$(4),$(foreach corner,$(HANDOFF_CORNERS),mkdir -p $$(STAGING)/timing/$(mode)/$(corner) && \
	  cp $(3)/timing/$(mode)/$(SIGNOFF_CORNER_$(corner))/*.rpt $$(STAGING)/timing/$(mode)/$(corner)/ &&)) true
	cp $(3)/report.json $$(STAGING)/timing/signoff_report.json

	@$(foreach view,$(1).gds $(1).lef $(1).v $(1)_power.v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	  $(foreach mode,$(4),$(1)_$(mode).sdc),$(call need,$$(STAGING)/$(view),$(1)) &&) true
	cd $$(STAGING) && find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	  printf '%12d  %s  %s\n' $$$$(stat -c %s "$$$$file") $$$$(sha256sum "$$$$file" | cut -d' ' -f1) "$$$$file"; \
	done > MANIFEST.txt
	mv $$(STAGING) $(HANDOFF_DIR)/$(1)
	@echo "handoff: $(1): $$$$(wc -l < $(HANDOFF_DIR)/$(1)/MANIFEST.txt) files in $(HANDOFF_DIR)/$(1)," \
	  "sign-off verdict $$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(3)/report.json)"
endef

# Copy the partition's own views
define partition_views
	cp $(1)/$(PARTITION).lef $(2)/$(PARTITION).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(1)/$(PARTITION)_$(corner).lib $(2)/ &&) true
endef

# Write a top's LEF and timing models, one corner a session, from its main mode without the driving cells
define top_views
	sed '/^set_driving_cell/d' $(3)/$(1)_$(5).sdc > $(4)/views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call top_view_corner,$(1),$(2),$(3),$(4),$(corner)))
endef

define top_view_corner
	ABSTRACT_NAME=$(1) ABSTRACT_CORNER=$(5) ABSTRACT_LIB="$(call HANDOFF_LIBS,$(5))" ABSTRACT_ODB=$(2)/6_final.odb \
	ABSTRACT_SPEF=$(3)/$(1)_$(5).spef ABSTRACT_SDC=$(4)/views.sdc ABSTRACT_DIR=$(3) \
	$(LAYOUT_RUN) $(FLOW_ROOT)/flow/abstract.tcl > $(4)/views_$(5).log 2>&1 || (tail -20 $(4)/views_$(5).log; exit 1)
	grep -h '^views:' $(4)/views_$(5).log

endef

$(eval $(call handoff_rules,acq_refine,$(call results,acq_refine),$(SIGNOFF_OUT)/acq_refine))
$(eval $(call handoff_rules,kimono_acq,$(call results,kimono_acq),$(SIGNOFF_OUT)/kimono_acq))
$(eval $(call handoff_rules,kimono_acq_revb,$(REVB_RESULTS),$(SIGNOFF_OUT)/kimono_acq_revb))
$(eval $(call handoff_rules,kimono_acq_revc,$(REVC_RESULTS),$(SIGNOFF_OUT)/kimono_acq_revc))

.PHONY: handoff
handoff: $(foreach name,$(HANDOFF_NAMES),handoff-$(name))
