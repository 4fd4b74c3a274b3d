# Skagit-QM: build, test and sign-off
SHELL := /bin/bash
export TMPDIR ?= /tmp
THREADS ?= 8
CONFIG := signoff/skagit_chip.toml

.PHONY: all ci ci-function ci-flow signoff lock latency clean unit-frag unit-frag-bad unit-control

all: place

include tb/bench.mk
include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include flow/handoff.mk
include scripts/handoff_reports.mk
include scripts/area/area.mk

lock:
	signoff lock

# Grant-to-header latency inside the chip, and its seen failure
latency:
	$(MAKE) -C tests/latency run bad THREADS=$(THREADS)

# What every landing runs: sources and bench, then the flow through global
# placement with the early constraint checks and the floorplan check
ci: ci-function ci-flow

# Sign-off's bench takes twelve runs at most, so the bench's other runs are
# made here
ci-function: lock
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function
	$(MAKE) bench THREADS=$(THREADS)
	$(MAKE) latency
	$(MAKE) unit-control THREADS=$(THREADS)

ci-flow:
	$(MAKE) place THREADS=$(THREADS)
	signoff run $(CONFIG) --early build/flow/place.odb -j $(THREADS) --out build/signoff/ci-early
	$(MAKE) check-floorplan check-floorplan-bad THREADS=$(THREADS)
	$(MAKE) check-tm2-placed check-tm2-bad THREADS=$(THREADS)

# The control unit bench, two-state in Verilator and four-state in Icarus
unit-control:
	$(MAKE) -C tests/unit/control sim sim4 THREADS=$(THREADS)

# The fragmenter's unit bench, whose release_full run fills the release FIFO,
# and its seen failure with no free-list push held back
UNIT_FRAG := $(CURDIR)/build/unit/frag

unit-frag:
	@mkdir -p $(UNIT_FRAG)
	$(MAKE) -C tests/unit/frag run OUT=$(UNIT_FRAG) THREADS=$(THREADS) > $(UNIT_FRAG)/all.log 2>&1 || true
	@grep -E "^(PASS|FAIL) frag_tb|release FIFO" $(UNIT_FRAG)/all.log
	@grep -q "^PASS frag_tb all" $(UNIT_FRAG)/all.log

unit-frag-bad:
	$(MAKE) -C tests/unit/frag bad OUT=$(UNIT_FRAG) THREADS=$(THREADS)

# The whole chip from the checkout: every flow stage to the GDS, the full
# sign-off, and the project's own checks with their bad inputs. Every step
# runs, and the target fails if any of them failed.
SIGNOFF_CHECKS := scan-shift scan-shift-bad check-scan-chains-bad check-scan-reorder-bad check-scan-enable-bad check-final check-floorplan-bad \
  xcheck xcheck-bad xcheck-netlist xcheck-netlist-bad power-ratio power-ratio-bad gate-coverage gate-coverage-bad check-keepout check-keepout-bad \
  check-tm2 check-tm2-bad bist-log bist-log-bad bench bench-bad unit-frag unit-frag-bad hold-cells hold-cells-bad area-report area-report-bad

signoff:
	$(MAKE) finish THREADS=$(THREADS)
	@mkdir -p build/signoff
	@failed=""; \
	signoff run $(CONFIG) -j $(THREADS) --record --out build/signoff/full || failed="$$failed signoff"; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check THREADS=$(THREADS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

clean:
	rm -rf build/flow build/bench build/signoff build/model build/latency
