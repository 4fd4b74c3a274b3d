# Standard-cell area of a routed database by class, which must add up to the
# flow's own figure, and its seen failure on a cell of no known kind
AREA_DB ?= build/flow/final.odb
AREA_BUILD ?= build/checks/area
AREA_REPORT ?= $(AREA_BUILD)/area_report.txt
AREA_BAD_DB ?= build/flow/place.odb
AREA_OPENROAD := openroad -no_init -no_splash -exit

# The finishing stage writes final.odb beside finish.odb
AREA_DB_TARGET := $(if $(filter build/flow/final.odb,$(AREA_DB)),build/flow/finish.odb,$(AREA_DB))

.PHONY: area-report area-report-bad

area-report: $(AREA_DB_TARGET)
	@mkdir -p $(AREA_BUILD) $(dir $(AREA_REPORT))
	@AREA_DB=$(AREA_DB) AREA_REPORT=$(AREA_REPORT) $(AREA_OPENROAD) scripts/area/area_report.tcl \
	  > $(AREA_BUILD)/area_report.log 2>&1; status=$$?; \
	  grep -v "^\[INFO" $(AREA_BUILD)/area_report.log; \
	  [ $$status -eq 0 ] && grep -q "^AREA PASS" $(AREA_BUILD)/area_report.log

# The placed design with a NAND gate of no known name must fail
area-report-bad: $(AREA_BAD_DB)
	@mkdir -p $(AREA_BUILD)
	@if AREA_DB=$(AREA_BAD_DB) AREA_CASE=tests/cases/area_report_bad.tcl AREA_REPORT=$(AREA_BUILD)/area_report_bad.txt \
	    $(AREA_OPENROAD) scripts/area/area_report.tcl > $(AREA_BUILD)/area_report_bad.log 2>&1; then \
	  cat $(AREA_BUILD)/area_report_bad.log; echo "area_report passed a cell of no known kind"; exit 1; \
	fi
	grep -qE "^AREA FAIL: 1 of [0-9]+ cells in no class: spare_nand_0 \(sg13g2_nand2_1\)$$" $(AREA_BUILD)/area_report_bad.log
	@echo "area_report failed on the cell of no known kind, as it must"
