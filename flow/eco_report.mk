# ECO report of revision B against revision A

ECO_REPORT_DEF_A ?= $(call results,kimono_acq)/6_final.def
ECO_REPORT_DEF_B ?=
ECO_REPORT_DIR ?= $(CURDIR)/build/eco_report
ECO_REPORT_LIMIT ?= 1200

.PHONY: eco-report eco-report-case
eco-report:
	@test -n "$(ECO_REPORT_DEF_B)" || (echo "eco-report: set ECO_REPORT_DEF_B to the final DEF of revision B"; exit 2)
	python3 flow/eco_report.py $(ECO_REPORT_DEF_A) $(ECO_REPORT_DEF_B) $(ECO_REPORT_DIR) --limit $(ECO_REPORT_LIMIT)

# Bad revision B that the report must reject, a tight limit and a cut DEF
ECO_REPORT_CASE = $(ECO_REPORT_DIR)/case
eco-report-case:
	python3 flow/eco_report_case.py $(ECO_REPORT_DEF_A) $(ECO_REPORT_CASE)/revb_case.def
	python3 flow/eco_report.py $(ECO_REPORT_DEF_A) $(ECO_REPORT_CASE)/revb_case.def $(ECO_REPORT_CASE)/report \
	  > $(ECO_REPORT_CASE)/report.log; test $$? -eq 1 || (cat $(ECO_REPORT_CASE)/report.log; exit 1)
	while IFS=$$'\t' read -r file line; do \
	  grep -qF -- "$$line" $(ECO_REPORT_CASE)/report/$$file || { echo "eco-report-case: not found in $$file: $$line"; exit 1; }; \
	done < $(ECO_REPORT_CASE)/revb_case.expected
	grep -q '^clock tree: .* FAIL: 2 differences' $(ECO_REPORT_CASE)/report.log
	python3 flow/eco_report.py $(ECO_REPORT_DEF_A) $(ECO_REPORT_CASE)/revb_case.def $(ECO_REPORT_CASE)/limit \
	  --part cells --limit 5 > $(ECO_REPORT_CASE)/limit.log; test $$? -eq 1
	grep -q '^cells: .* FAIL: 6 cells added or moved, over the limit of 5' $(ECO_REPORT_CASE)/limit.log
	head -n 400000 $(ECO_REPORT_DEF_A) > $(ECO_REPORT_CASE)/cut.def
	python3 flow/eco_report.py $(ECO_REPORT_DEF_A) $(ECO_REPORT_CASE)/cut.def $(ECO_REPORT_CASE)/cut \
	  > $(ECO_REPORT_CASE)/cut.log; test $$? -eq 2
	grep -q 'ERROR: .*END COMPONENTS missing' $(ECO_REPORT_CASE)/cut.log
	rm -f $(ECO_REPORT_CASE)/revb_case.def $(ECO_REPORT_CASE)/cut.def
	@echo "eco-report-case: the report found every planted difference, the broken limit and the cut DEF"
