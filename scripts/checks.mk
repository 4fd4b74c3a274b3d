# The project's own checks of targets that sign-off does not measure: the
# four-state reset simulation, the idle and quarter-load power ratios and the
# clock-gate coverage, each with a bad input that must make it fail

# The final netlist once the flow has written it, else the synthesized one
CHECKS_NETLIST ?= $(if $(wildcard build/flow/final.v),build/flow/final.v,build/flow/synth.v)
CHECKS_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

.PHONY: checks checks-bad xcheck xcheck-bad power-ratio power-ratio-bad gate-coverage gate-coverage-bad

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
