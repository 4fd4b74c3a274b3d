# Hand-off reports of the final database: clock insertion delays and power by workload

HANDOFF_BUILD := build/handoff
CLOCKS_DB ?= build/flow/final.odb
CLOCKS_SPEF ?= build/flow/final.spef
POWER_NETLIST ?= build/flow/final.v
POWER_SPEF ?= build/flow/final.spef
HANDOFF_JOBS := $(if $(filter 1,$(THREADS)),1,2)

.PHONY: handoff-reports clock-report clock-report-bad power-report power-report-bad

handoff-reports: clock-report power-report

# Insertion delay and skew of every clock in every mode at the slow and fast
# corners, and eg_clk against eg_data at the pads
clock-report:
	CLOCKS_DB=$(CLOCKS_DB) CLOCKS_SPEF=$(CLOCKS_SPEF) CLOCKS_JOBS=$(HANDOFF_JOBS) \
	  CLOCKS_REPORT=$(HANDOFF_BUILD)/clock_report.txt CLOCKS_WORK=$(HANDOFF_BUILD)/clocks \
	  scripts/clocks/clock_report.sh

# Constraints without clocks must stop the report
clock-report-bad:
	@mkdir -p $(HANDOFF_BUILD)
	@if CLOCKS_DB=$(CLOCKS_DB) CLOCKS_SPEF=$(CLOCKS_SPEF) CLOCKS_MODES=func:tests/cases/clock_report_bad.sdc \
	    CLOCKS_CORNERS=slow CLOCKS_REPORT=$(HANDOFF_BUILD)/clock_report_bad.txt CLOCKS_WORK=$(HANDOFF_BUILD)/clocks_bad \
	    scripts/clocks/clock_report.sh > $(HANDOFF_BUILD)/clock_report_bad.log 2>&1; then \
	  cat $(HANDOFF_BUILD)/clock_report_bad.log; echo "clock_report passed constraints without clocks"; exit 1; \
	fi
	grep -q "^CLOCKS FAIL: tests/cases/clock_report_bad.sdc defines no clock clk_core for mode func" \
	  $(HANDOFF_BUILD)/clocks_bad/func_slow.log
	grep -q "^CLOCKS FAIL: func at the slow corner did not complete" $(HANDOFF_BUILD)/clock_report_bad.log
	@echo "clock_report failed on constraints without clocks, as it must"

# Standard-cell, SRAM and pad power of the three workloads by rail at the
# typical and slow corners, and idle power by group
power-report:
	POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_JOBS=$(HANDOFF_JOBS) \
	  POWER_REPORT=$(HANDOFF_BUILD)/power_report.txt POWER_WORK=$(HANDOFF_BUILD)/power \
	  scripts/power/power_report.sh

# A VCD that annotates no pin of the netlist must stop the report
power-report-bad:
	@mkdir -p $(HANDOFF_BUILD)
	@if POWER_NETLIST_FILE=$(POWER_NETLIST) POWER_SPEF_FILE= POWER_VCD=tests/cases/power_report_bad.vcd \
	    POWER_STOPPED_CLOCKS=tck POWER_CORNER=typ POWER_GROUPS=1 POWER_OUT=$(HANDOFF_BUILD)/power_report_bad.txt \
	    POWER_PAD_LIB=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	    sta -no_init -exit -threads 1 scripts/power/power_report.tcl > $(HANDOFF_BUILD)/power_report_bad.log 2>&1; then \
	  cat $(HANDOFF_BUILD)/power_report_bad.log; echo "power_report passed a VCD without activity"; exit 1; \
	fi
	grep -q "^POWER FAIL: no activity annotation" $(HANDOFF_BUILD)/power_report_bad.log
	@echo "power_report failed on a VCD without activity, as it must"
