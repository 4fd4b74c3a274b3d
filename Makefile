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

signoff:
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/full

clean:
	rm -rf build/flow build/bench build/signoff build/model build/latency
