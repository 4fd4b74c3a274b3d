# Hand-off views for chip integration and the test floor, from the final database

HANDOFF_DB ?= $(FLOW_BUILD)/final.odb
HANDOFF_NETLIST ?= $(FLOW_BUILD)/final.v
HANDOFF_GDS ?= $(FLOW_BUILD)/final.gds
HANDOFF_DIR ?= build/handoff
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_GDS=$(HANDOFF_GDS) \
  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(THREADS)

.PHONY: handoff handoff-bad

# The flow's own final database is brought up to date first; another
# database given by HANDOFF_DB is taken as it is.
handoff: $(if $(filter $(FLOW_BUILD)/final.odb,$(HANDOFF_DB)),$(FLOW_BUILD)/finish.odb)
	$(HANDOFF_ENV) flow/handoff/handoff.sh

# The slow model cut off halfway must fail the Liberty read-back
handoff-bad:
	@mkdir -p $(HANDOFF_DIR)/bad
	@model=$$(ls $(HANDOFF_DIR)/skagit_chip_*_slow.lib 2>/dev/null | head -1); \
	if [ -z "$$model" ]; then echo "handoff-bad: no Liberty model in $(HANDOFF_DIR), run make handoff first"; exit 1; fi; \
	head -n $$(( $$(wc -l < $$model) / 2 )) $$model > $(HANDOFF_DIR)/bad/skagit_chip_truncated_slow.lib
	@if HANDOFF_CHECK_LIBS=$(HANDOFF_DIR)/bad/skagit_chip_truncated_slow.lib sta -no_init -exit \
	    flow/handoff/read_model.tcl > $(HANDOFF_DIR)/bad/read_model.log 2>&1; then \
	  cat $(HANDOFF_DIR)/bad/read_model.log; echo "the Liberty read-back passed a truncated model"; exit 1; \
	fi
	grep -q "^HANDOFF FAIL .*skagit_chip_truncated_slow.lib" $(HANDOFF_DIR)/bad/read_model.log
	@echo "the Liberty read-back failed on the truncated model, as it must"
