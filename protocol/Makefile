# ==============================================================================
# protocol/Makefile : Murphi model checks of invalidation ordering
# ==============================================================================

BUILD   := ../build/protocol
THREADS := 4
LIMIT   := 300

RUMUR        := rumur
RUMUR_FLAGS  := --threads $(THREADS) --pack-state off --colour off
CC           := cc
CFLAGS       := -O2 -mcx16
LDLIBS       := -lpthread

# The pipeline model runs twice: with two response places for two tags, and
# with one place, where the tags outnumber the places and a lost response
# could be seen.
CHECKS := invalidation_messages lookup_pipeline lookup_pipeline_depth1

.PHONY: all clean fault FORCE
.SECONDARY:

all: $(CHECKS:%=$(BUILD)/%.log)

# ------------------------------------------------------------------------------
# Design runs
# ------------------------------------------------------------------------------

$(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/lookup_pipeline_depth1.m: lookup_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^\(  RESPONSE_DEPTH *:\) [0-9]*;/\1 1;/' $< > $@
	grep -q "^  RESPONSE_DEPTH *: 1;" $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# Every make runs the verifiers again. The verifier exits non-zero on an
# error, and the grep also catches a run that stopped early without a verdict.
$(BUILD)/%.log: $(BUILD)/% FORCE
	timeout $(LIMIT) $< > $@.partial 2>&1 || { tail -n 40 $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	mv $@.partial $@
	grep "states, " $@ | tail -n 1

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------

# make fault MODEL=lookup_pipeline FAULT=5 DEPTH=1 must end in a counterexample
DEPTH ?=
FAULT_RUN = $(BUILD)/fault/$(MODEL)_$(FAULT)

fault:
	test -n "$(MODEL)" && test -n "$(FAULT)"
	mkdir -p $(BUILD)/fault
	sed 's/^\(  FAULT *:\) 0;/\1 $(FAULT);/' $(MODEL).m > $(FAULT_RUN).m
	grep -q "^  FAULT *: $(FAULT);" $(FAULT_RUN).m
	if [ -n "$(DEPTH)" ]; then sed -i 's/^\(  RESPONSE_DEPTH *:\) [0-9]*;/\1 $(DEPTH);/' $(FAULT_RUN).m; fi
	$(RUMUR) $(RUMUR_FLAGS) --output $(FAULT_RUN).c $(FAULT_RUN).m
	$(CC) $(CFLAGS) -o $(FAULT_RUN) $(FAULT_RUN).c $(LDLIBS)
	! timeout $(LIMIT) $(FAULT_RUN) > $(FAULT_RUN).log 2>&1
	grep -q "error trace" $(FAULT_RUN).log
	grep -A 2 "error trace for" $(FAULT_RUN).log

FORCE:

clean:
	rm -rf $(BUILD)
