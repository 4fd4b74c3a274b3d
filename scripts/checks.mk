# The project's own checks of targets that sign-off does not measure: the
# four-state reset simulation, the idle and quarter-load power ratios, the
# clock-gate coverage and the March C- log, each with a bad input that must
# make it fail

# The final netlist once the flow has written it, else the synthesized one
CHECKS_NETLIST ?= $(if $(wildcard build/flow/final.v),build/flow/final.v,build/flow/synth.v)
CHECKS_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
CHECKS_BUILD ?= build/checks

.PHONY: checks checks-bad xcheck xcheck-bad xcheck-netlist xcheck-netlist-bad power-ratio power-ratio-bad \
  gate-coverage gate-coverage-bad bist-log bist-log-bad

checks: xcheck power-ratio gate-coverage

checks-bad: xcheck-bad power-ratio-bad gate-coverage-bad

# No control output unknown after reset, in Icarus on the RTL
xcheck:
	scripts/xcheck/xcheck.sh

# With rst_n never asserted the outputs stay unknown
xcheck-bad:
	@mkdir -p build/checks
	@if XCHECK_NAME=no_reset scripts/xcheck/xcheck.sh +no_reset > build/checks/xcheck_bad.log 2>&1; then \
	  cat build/checks/xcheck_bad.log; echo "xcheck passed without a reset"; exit 1; \
	fi
	grep -q "^XCHECK unknown ing_xoff" build/checks/xcheck_bad.log
	grep -q "^XCHECK FAIL" build/checks/xcheck_bad.log
	@echo "xcheck failed without a reset, as it must"

# The same on the gate-level netlist, with the kit's cell, pad and SRAM models
xcheck-netlist:
	XCHECK_NAME=netlist XCHECK_NETLIST=$(CHECKS_NETLIST) XCHECK_BUILD=$(CHECKS_BUILD) scripts/xcheck/xcheck.sh

xcheck-netlist-bad:
	@mkdir -p $(CHECKS_BUILD)
	@if XCHECK_NAME=netlist_no_reset XCHECK_NETLIST=$(CHECKS_NETLIST) XCHECK_BUILD=$(CHECKS_BUILD) \
	    scripts/xcheck/xcheck.sh +no_reset > $(CHECKS_BUILD)/xcheck_netlist_bad.log 2>&1; then \
	  cat $(CHECKS_BUILD)/xcheck_netlist_bad.log; echo "xcheck passed the netlist without a reset"; exit 1; \
	fi
	grep -q "^XCHECK design: the netlist" $(CHECKS_BUILD)/xcheck_netlist_bad.log
	grep -q "^XCHECK unknown ing_xoff" $(CHECKS_BUILD)/xcheck_netlist_bad.log
	grep -q "^XCHECK FAIL" $(CHECKS_BUILD)/xcheck_netlist_bad.log
	@echo "xcheck failed on the netlist without a reset, as it must"

# March C- of every memory group through the TAP and the IJTAG network, once
# fault-free and once with a stuck-at bit in bank 2; logs in build/handoff
bist-log:
	BIST_NETLIST=$(CHECKS_NETLIST) scripts/bist/bist_log.sh

# With the stuck-at bit in both runs the fault-free log reads FAIL for bank 2
bist-log-bad:
	@mkdir -p $(CHECKS_BUILD)
	@if BIST_NETLIST=$(CHECKS_NETLIST) BIST_FAULT_BOTH=1 BIST_BUILD=$(CHECKS_BUILD)/bist_bad \
	    BIST_LOGS=$(CHECKS_BUILD)/bist_bad scripts/bist/bist_log.sh > $(CHECKS_BUILD)/bist_log_bad.log 2>&1; then \
	  cat $(CHECKS_BUILD)/bist_log_bad.log; echo "bist_log passed with a fault in the fault-free run"; exit 1; \
	fi
	grep -q "^problem: group 0 memory 2 reads FAIL, expected PASS" $(CHECKS_BUILD)/bist_bad/bist_log.txt
	grep -q "^BIST FAIL" $(CHECKS_BUILD)/bist_log_bad.log
	@echo "bist_log failed with a fault in the fault-free run, as it must"

# Idle at most 15% and quarter load at most 40% of full-load standard-cell power
power-ratio:
	POWER_NETLIST=$(CHECKS_NETLIST) THREADS=$(CHECKS_THREADS) scripts/power/power_ratio.sh

# With the idle and full-load activities swapped the idle ratio is far above its limit
power-ratio-bad:
	@mkdir -p build/checks
	@if POWER_NETLIST=$(CHECKS_NETLIST) POWER_SWAP=1 POWER_NAME=power_swap THREADS=$(CHECKS_THREADS) \
	    scripts/power/power_ratio.sh > build/checks/power_ratio_bad.log 2>&1; then \
	  cat build/checks/power_ratio_bad.log; echo "power_ratio passed with swapped activities"; exit 1; \
	fi
	grep -qE "^idle .* FAIL$$" build/checks/power_ratio_bad.log
	grep -q "^POWER FAIL" build/checks/power_ratio_bad.log
	@echo "power_ratio failed with swapped activities, as it must"

# At least 92% of flip-flops behind a clock gate
gate-coverage:
	@mkdir -p build/checks
	GATE_NETLIST=$(CHECKS_NETLIST) sta -no_init -exit scripts/gating/gate_coverage.tcl \
	  > build/checks/gate_coverage.log 2>&1 || true
	@sed -n '/^Clock-gate coverage/,/^  coverage/p;/^GATING/p' build/checks/gate_coverage.log
	@echo "ungated flops are listed in build/checks/gate_coverage.log"
	@grep -q "^GATING PASS" build/checks/gate_coverage.log

# A small netlist with 4 of 10 flops gated
gate-coverage-bad:
	@mkdir -p build/checks
	@if GATE_NETLIST=tests/cases/gating_bad.v GATE_TOP=gating_bad sta -no_init -exit scripts/gating/gate_coverage.tcl \
	    > build/checks/gate_coverage_bad.log 2>&1; then \
	  cat build/checks/gate_coverage_bad.log; echo "gate_coverage passed a netlist with 40% gated"; exit 1; \
	fi
	grep -q "^GATING FAIL: coverage 40.00% is below 92%" build/checks/gate_coverage_bad.log
	@echo "gate_coverage failed on the bad netlist, as it must"

# Nothing below TopMetal1 in the keep-out of the final GDS, which the
# finishing stage writes
KEEPOUT_GDS ?= build/flow/final.gds
KEEPOUT_ODB ?= build/flow/final.odb
KEEPOUT_LOGS ?= build/checks

.PHONY: check-keepout check-keepout-bad

check-keepout:
	@mkdir -p $(KEEPOUT_LOGS)
	$(PYTHON_EXE) scripts/keepout/check_keepout.py --gds $(KEEPOUT_GDS) --odb $(KEEPOUT_ODB) \
	  > $(KEEPOUT_LOGS)/keepout.log 2>&1 || true
	@cat $(KEEPOUT_LOGS)/keepout.log
	@grep -q "^KEEPOUT PASS" $(KEEPOUT_LOGS)/keepout.log

# A small layout with Metal3 fill, Metal1 and substrate in its keep-out, and
# Metal2 that only touches it
check-keepout-bad:
	@mkdir -p $(KEEPOUT_LOGS)
	$(PYTHON_EXE) tests/cases/keepout_bad.py --keepout 100 100 400 400 --out $(KEEPOUT_LOGS)/keepout_bad.gds
	@if $(PYTHON_EXE) scripts/keepout/check_keepout.py --gds $(KEEPOUT_LOGS)/keepout_bad.gds --keepout 100 100 400 400 \
	    > $(KEEPOUT_LOGS)/keepout_bad.log 2>&1; then \
	  cat $(KEEPOUT_LOGS)/keepout_bad.log; echo "check_keepout passed a layout with fill in the keep-out"; exit 1; \
	fi
	grep -qE "^Metal3.filler +30/22 +12 .* below TopMetal1$$" $(KEEPOUT_LOGS)/keepout_bad.log
	grep -qE "^Metal1.drawing +8/0 +1 .* below TopMetal1$$" $(KEEPOUT_LOGS)/keepout_bad.log
	grep -qE "^Substrate.drawing +40/0 +1 .* below TopMetal1$$" $(KEEPOUT_LOGS)/keepout_bad.log
	@if grep -qE "^(Metal2|Activ)[.]" $(KEEPOUT_LOGS)/keepout_bad.log; then \
	  cat $(KEEPOUT_LOGS)/keepout_bad.log; echo "check_keepout reported a shape outside the keep-out"; exit 1; \
	fi
	grep -q "^KEEPOUT FAIL: 3 layers below TopMetal1 in the keep-out" $(KEEPOUT_LOGS)/keepout_bad.log
	@echo "check_keepout failed on the bad layout, as it must"

# TopMetal2 space beside lines wider than 5 um (the kit's TM2.bR), on the
# final GDS, which the finishing stage writes, and on the placed database in CI
TM2_GDS ?= build/flow/final.gds
TM2_LOGS ?= build/checks

.PHONY: check-tm2 check-tm2-placed check-tm2-bad

check-tm2:
	@mkdir -p $(TM2_LOGS)
	$(PYTHON_EXE) scripts/tm2/check_tm2.py --gds $(TM2_GDS) --top skagit_chip > $(TM2_LOGS)/tm2.log 2>&1 || true
	@cat $(TM2_LOGS)/tm2.log
	@grep -q "^TM2 PASS" $(TM2_LOGS)/tm2.log

check-tm2-placed: build/flow/place.odb
	@mkdir -p $(TM2_LOGS)
	rm -f $(TM2_LOGS)/tm2_placed.gds
	DB=build/flow/place.odb OUT=$(TM2_LOGS)/tm2_placed.gds $(FLOW_OPENROAD) scripts/tm2/stream_db.tcl \
	  > $(TM2_LOGS)/tm2_placed_stream.log 2>&1 || { tail -5 $(TM2_LOGS)/tm2_placed_stream.log; exit 1; }
	$(MAKE) check-tm2 TM2_GDS=$(TM2_LOGS)/tm2_placed.gds

# A small layout with one pair of 10 um lines 4 um apart over 200 um, and
# three pairs that meet the rule
check-tm2-bad:
	@mkdir -p $(TM2_LOGS)
	$(PYTHON_EXE) tests/cases/tm2_space_bad.py --out $(TM2_LOGS)/tm2_bad.gds
	@if $(PYTHON_EXE) scripts/tm2/check_tm2.py --gds $(TM2_LOGS)/tm2_bad.gds --top tm2_space_bad \
	    > $(TM2_LOGS)/tm2_bad.log 2>&1; then \
	  cat $(TM2_LOGS)/tm2_bad.log; echo "check_tm2 passed two 10 um lines 4 um apart"; exit 1; \
	fi
	grep -q "^TM2.bR space 4.000 um over 200.00 um at (100.00, 12.00)" $(TM2_LOGS)/tm2_bad.log
	grep -q "^TM2 FAIL: 1 space under 5.0 um" $(TM2_LOGS)/tm2_bad.log
	@echo "check_tm2 failed on the bad layout, as it must"

# Hold cells of the routed design by mode and cause, on its extraction
HOLD_CELLS_DB ?= build/flow/route.odb
HOLD_CELLS_SPEF ?= build/flow/route.spef

.PHONY: hold-cells hold-cells-bad

hold-cells: $(HOLD_CELLS_DB)
	@mkdir -p build/checks
	for mode in func scan; do \
	  HOLD_DB=$(HOLD_CELLS_DB) HOLD_SPEF=$(HOLD_CELLS_SPEF) HOLD_MODE=$$mode HOLD_REPORT=build/checks/hold_cells_$$mode.txt \
	    openroad -no_init -no_splash -exit scripts/holdcells/hold_cells.tcl > build/checks/hold_cells_$$mode.log 2>&1 \
	    || { tail -5 build/checks/hold_cells_$$mode.log; exit 1; }; \
	  cat build/checks/hold_cells_$$mode.txt; \
	done

# The placed design has no hold cells, so the report must fail
hold-cells-bad: build/flow/place.odb
	@mkdir -p build/checks
	@if HOLD_DB=build/flow/place.odb HOLD_MODE=func HOLD_REPORT=build/checks/hold_cells_bad.txt \
	    openroad -no_init -no_splash -exit scripts/holdcells/hold_cells.tcl > build/checks/hold_cells_bad.log 2>&1; then \
	  cat build/checks/hold_cells_bad.log; echo "hold_cells reported on a design without hold cells"; exit 1; \
	fi
	grep -q "^HOLD CELLS FAIL: no hold cells" build/checks/hold_cells_bad.log
	@echo "hold_cells failed on the placed design, as it must"
