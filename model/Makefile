# ============================================================================
# Makefile: build and run the protocol models
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 8
LIMIT   ?= 300

RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  ?= -std=gnu11 -O2 -mcx16

MODELS  := messages messages_two_engines messages_host_sets \
           pipeline pipeline_two_engines pipeline_host_sets

.PHONY: all clean
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.log)
	@echo "model: all $(words $(MODELS)) runs found no error"

# Two engines is the smallest size at which a rerun or a lost pair copy
# finds no third engine, so each model also runs with one engine fewer.
# The pipeline model's repeated digest fault runs there only.
$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%_two_engines.m: %.m | $(BUILD)
	sed -e 's/^  ENGINES    : 3;/  ENGINES    : 2;/' -e 's/^  REPEAT_FAULT : false;/  REPEAT_FAULT : true;/' $< > $@
	grep -q '^  ENGINES    : 2;' $@
	! grep -q '^  REPEAT_FAULT : false;' $@

# QUARANTINE_SET on engines that work: two engines, no fault and two sets,
# so that each engine can be the last healthy one.
$(BUILD)/%_host_sets.m: %.m | $(BUILD)
	sed -e 's/^  ENGINES    : 3;/  ENGINES    : 2;/' -e 's/^  MAX_FAULTS : 1;/  MAX_FAULTS : 0;/' \
	    -e 's/^  SET_WORKING : false;/  SET_WORKING : true;/' -e 's/^  MAX_SETS    : 1;/  MAX_SETS    : 2;/' $< > $@
	grep -q '^  SET_WORKING : true;' $@
	grep -q '^  MAX_SETS    : 2;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --symmetry-reduction heuristic --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the limit and reports
# no error. Its log is kept only then.
$(BUILD)/%.log: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $@.run 2>&1 || { tail -40 $@.run; echo "model: $* failed"; exit 1; }
	grep -q 'No error found' $@.run || { tail -40 $@.run; echo "model: $* reported no result"; exit 1; }
	grep 'states, .* rules fired' $@.run | sed 's/^[[:space:]]*/$*: /'
	mv $@.run $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
