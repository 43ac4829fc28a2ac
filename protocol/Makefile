# ==============================================================================
# protocol/Makefile : Murphi model checks of invalidation ordering
# ==============================================================================

MODELS  := invalidation_messages lookup_pipeline
BUILD   := ../build/protocol
THREADS := 4
LIMIT   := 300

RUMUR        := rumur
RUMUR_FLAGS  := --threads $(THREADS) --pack-state off --colour off
CC           := cc
CFLAGS       := -O2 -mcx16
LDLIBS       := -lpthread

.PHONY: all clean fault

all: $(MODELS:%=$(BUILD)/%.log)

# ------------------------------------------------------------------------------
# Design runs
# ------------------------------------------------------------------------------

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# The verifier exits non-zero on an error. The grep also catches a run that
# stopped early without a verdict.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.partial 2>&1 || { tail -n 40 $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	mv $@.partial $@
	grep "states, " $@ | tail -n 1

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------

# make fault MODEL=lookup_pipeline FAULT=3 must end in a counterexample
fault:
	test -n "$(MODEL)" && test -n "$(FAULT)"
	mkdir -p $(BUILD)/fault
	sed 's/^\(  FAULT *:\) 0;/\1 $(FAULT);/' $(MODEL).m > $(BUILD)/fault/$(MODEL)_$(FAULT).m
	grep -q "^  FAULT *: $(FAULT);" $(BUILD)/fault/$(MODEL)_$(FAULT).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/fault/$(MODEL)_$(FAULT).c $(BUILD)/fault/$(MODEL)_$(FAULT).m
	$(CC) $(CFLAGS) -o $(BUILD)/fault/$(MODEL)_$(FAULT) $(BUILD)/fault/$(MODEL)_$(FAULT).c $(LDLIBS)
	! timeout $(LIMIT) $(BUILD)/fault/$(MODEL)_$(FAULT) > $(BUILD)/fault/$(MODEL)_$(FAULT).log 2>&1
	grep -q "error trace" $(BUILD)/fault/$(MODEL)_$(FAULT).log
	grep -A 2 "error trace for" $(BUILD)/fault/$(MODEL)_$(FAULT).log

clean:
	rm -rf $(BUILD)
