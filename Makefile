# ==============================================================================
# Makefile : build, test and sign-off targets of mussel_hpt
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG      := signoff/mussel_hpt.toml

.PHONY: all ci ci-bench ci-flow bench mutants coverage model signoff clean

all: signoff

include flow/flow.mk

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/coverage

# Protocol models run outside CI
model:
	$(MAKE) -C protocol

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The bench and the flow through placement run side by side.
ci:
	$(MAKE) -j2 --output-sync=target ci-bench ci-flow

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/ci/bench

ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-negative
	$(MAKE) early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff:
	signoff run $(CONFIG) --out build/signoff/mussel_hpt

clean:
	rm -rf build/flow build/signoff build/ci
