# Murphi models of the shared buffer protocol and the fragmenter context pipeline

MODEL_BUILD := build/model
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-checks model-faults

model: model-checks model-faults

model-checks: $(MODEL_BUILD)/shared_buffer.log $(MODEL_BUILD)/frag_pipeline.log

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that finds an error or passes the time limit fails the target
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { grep -v "states explored" $@.tmp | tail -40; exit 1; }
	grep -q "No error found" $@.tmp
	grep -v "states explored" $@.tmp > $@
	rm -f $@.tmp
	tail -3 $@

# Each fault variant changes one design rule and must give a counterexample
MODEL_FAULTS := \
  'shared_buffer:free-at-hop:s/FREE_RULE:\s2;/FREE_RULE:0;/' \
  'shared_buffer:free-at-read:s/FREE_RULE:\s2;/FREE_RULE:1;/' \
  'frag_pipeline:no-snoop:s/WRITE_SNOOP:\s1;/WRITE_SNOOP:0;/' \
  'frag_pipeline:no-snoop-two-bypass:s/WRITE_SNOOP:\s1;/WRITE_SNOOP:0;/;s/BYPASS_DEPTH:\s1;/BYPASS_DEPTH:2;/;s/MAX_IN_FLIGHT:\s2;/MAX_IN_FLIGHT:3;/'

model-faults:
	mkdir -p $(MODEL_BUILD)/faults
	set -e; for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; tag=$${rest%%:*}; edit=$${rest#*:}; \
	  out=$(MODEL_BUILD)/faults/$$name-$$tag; \
	  sed "$$edit" model/$$name.m > $$out.m; \
	  cmp -s model/$$name.m $$out.m && { echo "$$tag: edit matched nothing"; exit 1; }; \
	  rumur --output $$out.c $$out.m > /dev/null; \
	  cc $(MODEL_CFLAGS) -o $$out.bin $$out.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$out.bin > $$out.log 2>&1; then echo "$$tag: no counterexample"; exit 1; fi; \
	  grep -q "error(s) found" $$out.log || { echo "$$tag: run did not finish"; exit 1; }; \
	  echo "$$tag: $$(grep -A2 "error trace for the error" $$out.log | tail -1)"; \
	done
