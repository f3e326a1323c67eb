# Revision C, a metal-only change of revision B

REVC_SOURCES = $(FLOW_ROOT)/build/revc
REVC_PATCHES = $(wildcard $(FLOW_ROOT)/eco/revc/*.patch)

.PHONY: revc-sources

# Copy the RTL, the bench and the models, and apply revision C's patches to the copy
revc-sources:
	rm -rf $(REVC_SOURCES)
	mkdir -p $(REVC_SOURCES)
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(REVC_SOURCES)/
	mkdir -p $(REVC_SOURCES)/tests
	cp -r $(FLOW_ROOT)/tests/models $(REVC_SOURCES)/tests/
	$(foreach patch,$(REVC_PATCHES),patch --no-backup-if-mismatch -s -p1 -d $(REVC_SOURCES) < $(patch) &&) true
	@echo "revc: $(words $(REVC_PATCHES)) patches applied in $(REVC_SOURCES)"

.PHONY: revc-bench revc-mutants

# Every bench run of revision C's design description on the patched copy
revc-bench: revc-sources
	bash $(FLOW_ROOT)/tb/run_bench.sh --design designs/kimono_acq_revc.json

# Each mutant of revision C's change must fail at least one run
revc-mutants: revc-sources
	bash $(FLOW_ROOT)/flow/revc_mutants.sh
