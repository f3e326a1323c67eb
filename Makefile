# Kimono-ACQ build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/eco_report.mk
include flow/revb.mk
include flow/revc.mk

SIGNOFF_OUT := $(CURDIR)/build/signoff
include flow/handoff.mk
PYTHON ?= python3
LAST_STAGE ?= 6_final

.PHONY: help cases unit bench function flow netlists ci signoff

help:
	@echo "make cases        regenerate the test cases from the reference model"
	@echo "make unit         model self-tests, the FFT bank mapping check, the FFT and clock gating unit benches"
	@echo "make bench        every testbench run on the RTL"
	@echo "make assertion-faults  each restored unit assertion fires on its own fault"
	@echo "make function     sign-off of both levels' RTL, bench, coverage and mutants"
	@echo "make flow         both levels from synthesis through routing and GDS, with the partition's views"
	@echo "make ci           what CI runs (tests/ci.sh): all of the above, then early sign-off and own checks"
	@echo "make scan-shift   shift every scan chain of the final netlists"
	@echo "make clock-tree   insertion delay and skew of both levels' trees, flat"
	@echo "make flat-timing  setup and hold flat across both levels, in each mode at the slow and fast corners"
	@echo "make clock-offset the offset between the two clock pins that the crossings tolerate"
	@echo "make power-sources  supply feed points of both levels' sign-off, from the routed top"
	@echo "make revb         revision B, the ECO on the routed top, with its DEF, GDS, netlist and pictures"
	@echo "make signoff      both levels built from their sources, the full sign-off of each and every own check"
	@echo "make handoff      hand-off views of every level from its routed database and sign-off run"

# Test cases and model
cases:
	$(PYTHON) model/gen_cases.py

unit:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) -m pytest -q tests/unit/test_model.py
	$(PYTHON) tests/unit/fft_bank_map_check.py
	bash tests/unit/acq_fft_unit.sh
	bash tests/unit/acq_clock_gating.sh
	$(foreach patch,$(wildcard tests/unit/faults/*.patch),! bash tests/unit/acq_clock_gating.sh --fault $(patch) \
	  > build/unit/clock_gating/$(basename $(notdir $(patch))).log 2>&1 && \
	  grep -q '[1-9][0-9]* bench checks failed' build/unit/clock_gating/$(basename $(notdir $(patch))).log && \
	  echo "the clock gating bench rejected $(notdir $(patch))" &&) true

bench:
	bash tb/run_bench.sh

# Each unit assertion that a random power-up state once tripped must fire on a fault of its own
.PHONY: assertion-faults
assertion-faults:
	bash tests/assertions/run_faults.sh

# Sign-off groups that need only the sources
.PHONY: $(foreach level,$(LEVELS),function-$(level))
function: $(foreach level,$(LEVELS),function-$(level))

$(foreach level,$(LEVELS),function-$(level)): function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$*-function

# Both levels through the flow, the partition first
flow:
	$(MAKE) route-acq_refine views-acq_refine
	$(MAKE) route-kimono_acq

# Flow gate of each routed level, and of the bad case that it must reject
.PHONY: check-flow-case $(foreach level,$(LEVELS),check-flow-$(level))
$(foreach level,$(LEVELS),check-flow-$(level)): check-flow-%:
	$(PYTHON) tests/check_flow.py $* $(FLOW_BUILD)/$* --pending signoff/pending --pending tests/flow_gate_pending

check-flow-case:
	mkdir -p build/flowcheck
	! $(PYTHON) tests/check_flow.py acq_refine tests/cases/flow_bad --pending tests/cases/flow_bad/pending --timing \
	  > build/flowcheck/flow_bad.log 2>&1
	grep -q '^FAIL acq_refine:routing:Short ' build/flowcheck/flow_bad.log
	grep -q '^FAIL acq_refine:slack:setup ' build/flowcheck/flow_bad.log
	grep -q '^FAIL acq_refine:grid:PDN-0110 ' build/flowcheck/flow_bad.log
	grep -q '^waived acq_refine:slack:hold ' build/flowcheck/flow_bad.log
	@echo "the flow gate rejected its bad case; see build/flowcheck/flow_bad.log"

# Sign-off's own timing checks on each routed level
$(foreach level,$(LEVELS),timing-$(level)): timing-%:
	signoff run signoff/$*.toml --only lock,constrained,slack --out $(SIGNOFF_OUT)/$*-timing

# Own checks on the routed levels: scan shift of every chain on the final netlists, and the clock trees and
# timing flat across both levels
PARTITION_RESULTS = $(call results,acq_refine)
TOP_RESULTS = $(call results,kimono_acq)
.PHONY: scan-shift clock-tree flat-timing clock-offset
scan-shift:
	STITCH_LOG=$(FLOW_BUILD)/acq_refine/logs/sky130hd/acq_refine/base/3_3_place_gp.log \
	  bash checks/scan_shift/run.sh acq_refine $(PARTITION_RESULTS)/6_final.v
	PARTITION_NETLIST=$(PARTITION_RESULTS)/6_final.v \
	STITCH_LOG=$(FLOW_BUILD)/kimono_acq/logs/sky130hd/kimono_acq/base/3_3_place_gp.log \
	  bash checks/scan_shift/run.sh kimono_acq $(TOP_RESULTS)/6_final.v

# Both read the netlists and the sign-off's own parasitics from the folders of make timing-LEVEL
TIMING_FOLDERS = $(SIGNOFF_OUT)/acq_refine-timing $(SIGNOFF_OUT)/kimono_acq-timing
VIEW_CASE_FOLDERS ?= $(TIMING_FOLDERS)
clock-tree:
	bash checks/clock_tree.sh $(TIMING_FOLDERS)

flat-timing:
	bash checks/flat_timing.sh $(TIMING_FOLDERS)

# Largest offset between the clk_core and clk_axi pins that the crossings tolerate at ss and ff, for the
# integration notes
clock-offset:
	bash checks/clock_offset.sh $(TIMING_FOLDERS)

# The flat checks' merge of a boundary net on a small net written for it, with a bad case that must stop it
.PHONY: stitch-case
stitch-case:
	tclsh checks/stitch_case.tcl

# The partition's insertion in its timing view of each corner against the flat check, and the bad case that it
# must reject: the slow view given for every corner
.PHONY: view-insertion view-insertion-case
view-insertion:
	bash checks/view_insertion.sh $(TIMING_FOLDERS) $(PARTITION_RESULTS)

view-insertion-case:
	rm -rf build/checks/view_insertion_case && mkdir -p build/checks/view_insertion_case/views
	$(foreach corner,slow typ fast,cp $(PARTITION_RESULTS)/acq_refine_slow.lib build/checks/view_insertion_case/views/acq_refine_$(corner).lib &&) true
	! VIEW_OUT_ROOT=build/checks/view_insertion_case bash checks/view_insertion.sh $(VIEW_CASE_FOLDERS) \
	  build/checks/view_insertion_case/views > build/checks/view_insertion_case/case.log 2>&1
	grep -q '^view: RESULT ff_n40C_1v95 .* FAIL$$' build/checks/view_insertion_case/case.log
	@echo "the view insertion check rejected the slow view at the fast corner; see build/checks/view_insertion_case/case.log"

# Last netlist of each level's flow
netlists: $(foreach level,$(LEVELS),netlist-$(level))

.PHONY: $(foreach level,$(LEVELS),netlist-$(level))
$(foreach level,$(LEVELS),netlist-$(level)): netlist-%:
	STAGE_ODB=$(call results,$*)/$(LAST_STAGE).odb STAGE_NETLIST=$(FLOW_BUILD)/$*/$*_last.v \
	  $(LAYOUT_RUN) flow/write_netlist.tcl

ci:
	bash tests/ci.sh

# Both levels from their sources to GDS, the sign-off of each, and the project's own checks, with one verdict
# line for each (SIGNOFF_FLAGS passes --record or --release to every sign-off run)
signoff:
	bash tests/signoff.sh
