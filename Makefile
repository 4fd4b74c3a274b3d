# Skagit-QM: build, test and sign-off
SHELL := /bin/bash
export TMPDIR ?= /tmp
THREADS ?= 8
CONFIG := signoff/skagit_chip.toml

.PHONY: all ci ci-function ci-flow signoff lock latency clean

all: place

include tb/bench.mk
include flow/flow.mk
include model/model.mk
include scripts/checks.mk

lock:
	signoff lock

# Grant-to-header latency inside the chip, and its seen failure
latency:
	$(MAKE) -C tests/latency run bad THREADS=$(THREADS)

# What every landing runs: sources and bench, then the flow through global
# placement with the early constraint checks and the floorplan check
ci: ci-function ci-flow

ci-function: lock
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function
	$(MAKE) latency

ci-flow:
	$(MAKE) place THREADS=$(THREADS)
	signoff run $(CONFIG) --early build/flow/place.odb -j $(THREADS) --out build/signoff/ci-early
	$(MAKE) check-floorplan check-floorplan-bad THREADS=$(THREADS)

# The whole chip from the checkout: every flow stage to the GDS, the full
# sign-off, and the project's own checks with their bad inputs. Every step
# runs, and the target fails if any of them failed.
SIGNOFF_CHECKS := scan-shift scan-shift-bad check-scan-chains-bad check-scan-enable-bad check-final check-floorplan-bad \
  xcheck xcheck-bad power-ratio power-ratio-bad gate-coverage gate-coverage-bad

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
