# Skagit-QM implementation flow: synthesis, floorplan, power grid, placement,
# channel relief, scan, clock tree, hold repair, routing with its ECO round, and finishing
#
# Each stage restarts from the previous stage's checkpoint under build/flow.
# A stage is redone when the content of its inputs changes: its stamp file
# holds a hash of those inputs and is rewritten only when the hash differs.

FLOW_BUILD := build/flow
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_THREADS := $(if $(filter 4 8,$(THREADS)),$(THREADS),8)
FLOW_ENV := THREADS=$(FLOW_THREADS) QT_QPA_PLATFORM=offscreen
FLOW_OPENROAD := openroad -no_init -no_splash -exit
FLOW_SDC := flow/func.sdc flow/scan.sdc flow/bist.sdc flow/clocks.tcl

.PHONY: synth floorplan pdn place spread dft cts hold scan_hold route finish check-floorplan check-final check-floorplan-bad \
  check-scan-chains-bad check-scan-enable-bad check-scan-reorder-bad scan-shift scan-shift-bad FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
spread: $(FLOW_BUILD)/spread.odb
dft: $(FLOW_BUILD)/dft.odb
cts: $(FLOW_BUILD)/cts.odb
hold: $(FLOW_BUILD)/hold.odb
scan_hold: $(FLOW_BUILD)/scan_hold.odb
route: $(FLOW_BUILD)/route.odb
finish: $(FLOW_BUILD)/finish.odb

# $(1): the stamp, $(2): the input files
define flow_stamp
	@mkdir -p $(FLOW_BUILD)
	@{ echo "$(2)"; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(FLOW_BUILD)/synth.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_RTL) flow/synth.tcl flow/common.tcl)

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.v FORCE
	$(call flow_stamp,$@,$< flow/floorplan.tcl flow/common.tcl $(FLOW_SDC))

$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/floorplan.odb FORCE
	$(call flow_stamp,$@,$< flow/pdn.tcl flow/common.tcl)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/pdn.odb FORCE
	$(call flow_stamp,$@,$< flow/place.tcl flow/common.tcl $(FLOW_SDC))

$(FLOW_BUILD)/spread.stamp: $(FLOW_BUILD)/place.odb FORCE
	$(call flow_stamp,$@,$< flow/spread.tcl flow/clock_fix.tcl flow/common.tcl $(FLOW_SDC))

$(FLOW_BUILD)/dft.stamp: $(FLOW_BUILD)/spread.odb FORCE
	$(call flow_stamp,$@,$< flow/dft.tcl flow/common.tcl $(FLOW_SDC))

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/dft.odb FORCE
	$(call flow_stamp,$@,$< flow/cts.tcl flow/scan_reorder.tcl flow/clock_fix.tcl flow/common.tcl $(FLOW_SDC))

$(FLOW_BUILD)/hold.stamp: $(FLOW_BUILD)/cts.odb FORCE
	$(call flow_stamp,$@,$< flow/hold.tcl flow/common.tcl flow/corners.tcl $(FLOW_SDC))

$(FLOW_BUILD)/scan_hold.stamp: $(FLOW_BUILD)/hold.odb FORCE
	$(call flow_stamp,$@,$< flow/scan_hold.tcl flow/common.tcl flow/corners.tcl $(FLOW_SDC))

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/scan_hold.odb FORCE
	$(call flow_stamp,$@,$< flow/route.tcl flow/eco_edits.tcl flow/clock_fix.tcl flow/common.tcl flow/corners.tcl $(FLOW_SDC))

$(FLOW_BUILD)/finish.stamp: $(FLOW_BUILD)/route.odb FORCE
	$(call flow_stamp,$@,$< flow/finish.tcl flow/stream.py flow/fill_topup.drc flow/fill_activ.py flow/common.tcl)

# Logs stay in build/flow; a failing stage prints the end of its log
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	@echo "synth: $(FLOW_BUILD)/synth.log"
	@start=$$(date +%s); FLOW_RTL="$(FLOW_RTL)" yosys -c flow/synth.tcl > $(FLOW_BUILD)/synth.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/synth.log; exit 1; }; \
	  echo "synth $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/times.txt
	@grep -h -E "clock gates|registers on tck" $(FLOW_BUILD)/synth.log
	@grep -h -E "cells$$|Chip area" $(FLOW_BUILD)/synth_cells.rpt

$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.stamp
	@echo "$*: $(FLOW_BUILD)/$*.log"
	@start=$$(date +%s); $(FLOW_ENV) $(FLOW_OPENROAD) flow/$*.tcl > $(FLOW_BUILD)/$*.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/$*.log; exit 1; }; \
	  echo "$* $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/times.txt
	@grep -h -E "^  [a-z]|^[a-z_]+ [-0-9.]+$$" $(FLOW_BUILD)/$*.log || true

# The placed design held to the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/place.odb
	$(FLOW_ENV) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# The same on the final database: pads, keep-out, macros, wires and chains
check-final: $(FLOW_BUILD)/finish.odb
	FLOOR_CHECK_DB=$(FLOW_BUILD)/final.odb $(FLOW_ENV) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# A placed design with a cell in the keep-out and a turned macro must fail
check-floorplan-bad: $(FLOW_BUILD)/place.odb
	@if $(FLOW_ENV) FLOOR_CHECK_CASE=tests/cases/floorplan_bad.tcl \
	    $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/check_floorplan_bad.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	grep -q "in the keep-out" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -q "is R90" $(FLOW_BUILD)/check_floorplan_bad.log
	@echo "check_floorplan failed on the bad floorplan, as it must"

# A scan database with one SCD pin cut in chain 2 must fail the chain check
check-scan-chains-bad: $(FLOW_BUILD)/dft.odb
	@if $(FLOW_ENV) FLOOR_CHECK_SCAN_CASE=tests/cases/scan_chain_bad.tcl \
	    $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_scan_chains_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/check_scan_chains_bad.log; echo "check_floorplan passed a cut scan chain"; exit 1; \
	fi
	grep -q "^FAIL scan chain 2 " $(FLOW_BUILD)/check_scan_chains_bad.log
	@echo "check_floorplan failed on the cut scan chain, as it must"

# The final database with one flop's scan enable moved off scan_en must fail
check-scan-enable-bad: $(FLOW_BUILD)/finish.odb
	@if FLOOR_CHECK_DB=$(FLOW_BUILD)/final.odb $(FLOW_ENV) FLOOR_CHECK_SCAN_CASE=tests/cases/scan_enable_bad.tcl \
	    $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_scan_enable_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/check_scan_enable_bad.log; echo "check_floorplan passed a stray scan enable"; exit 1; \
	fi
	grep -q "^FAIL scan enables " $(FLOW_BUILD)/check_scan_enable_bad.log
	@echo "check_floorplan failed on the stray scan enable, as it must"

# A chain list that disagrees with the scan database must stop the reorder
check-scan-reorder-bad: $(FLOW_BUILD)/dft.odb
	@if $(FLOW_ENV) $(FLOW_OPENROAD) tests/cases/scan_reorder_bad.tcl > $(FLOW_BUILD)/check_scan_reorder_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/check_scan_reorder_bad.log; echo "the scan reorder took a wrong chain list"; exit 1; \
	fi
	grep -qE "^FLOW ERROR: before the reorder: [0-9]+ mismatches" $(FLOW_BUILD)/check_scan_reorder_bad.log
	@echo "the scan reorder refused the wrong chain list, as it must"

# Scan shift through every chain of the final netlist
scan-shift: $(FLOW_BUILD)/finish.odb
	scripts/scan_shift.sh $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt

# The same with one flop's scan input cut must fail
scan-shift-bad: $(FLOW_BUILD)/finish.odb
	@if SCAN_SHIFT_CUT=1 scripts/scan_shift.sh $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt \
	    > $(FLOW_BUILD)/scan_shift_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/scan_shift_bad.log; echo "scan_shift passed a cut chain"; exit 1; \
	fi
	grep -q "^SCAN SHIFT FAIL" $(FLOW_BUILD)/scan_shift_bad.log
	@echo "scan_shift failed on the cut chain, as it must"

FORCE:
