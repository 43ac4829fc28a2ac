# ==============================================================================
# Makefile : build, test and sign-off targets of mussel_hpt
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG      := signoff/mussel_hpt.toml

.PHONY: all ci ci-bench ci-eco-bench ci-flow ci-checks bench mutants coverage model signoff signoff-run \
	signoff-1.0 signoff-1.1 release release-1.0 release-1.1 clean check-clock-groups check-four-state \
	image image-final

all: signoff

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include flow/netsim.mk
include flow/layout_checks.mk
include eco/eco.mk

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/coverage

# Own simulations: group clocks through load, capture and unload, and no
# unknown control output after each reset
check-clock-groups:
	bash scripts/run_clock_groups.sh

check-four-state:
	bash scripts/run_four_state.sh

# Layout picture of the placed database, as committed under runs/images
image: $(FLOW_BUILD)/3_place.odb
	@mkdir -p build/image
	IMAGE_DB=$(FLOW_BUILD)/3_place.odb IMAGE_PNG=$(CURDIR)/build/image/place.png \
		xvfb-run -a openroad -no_init scripts/layout_image.tcl
	/usr/bin/convert build/image/place.png -resize 70% -colors 32 PNG8:runs/images/place.png

# Layout picture of the final database, as committed under runs/images
image-final: $(FLOW_BUILD)/6_final.odb
	@mkdir -p build/image
	IMAGE_DB=$(FLOW_BUILD)/6_final.odb IMAGE_PNG=$(CURDIR)/build/image/final.png IMAGE_WIRES=1 \
		xvfb-run -a openroad -no_init scripts/layout_image.tcl
	/usr/bin/convert build/image/final.png -resize 70% -colors 64 PNG8:runs/images/final.png

# Protocol models run outside CI
model:
	$(MAKE) -C protocol

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The benches of both releases and the flow through placement run side by
# side.
ci:
	$(MAKE) -j4 --output-sync=target ci-bench ci-eco-bench ci-flow ci-checks

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/bench

ci-eco-bench: $(ECO_BUILD)/src/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/eco_bench

ci-checks: check-clock-groups check-four-state

ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-negative
	$(MAKE) early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole run rebuilds every stage of 1.0 whose inputs changed, up to
# the GDS, then signs off 1.0 and builds and signs off the 1.1 ECO side by
# side: each side runs signoff on 7 cores, the project's own checks on the
# final layout and netlist, and writes the views. Every step runs even
# after a failure, and the target fails if any step did. Clock slew is
# judged by signoff, so check-clock-slew is a report outside this list.
SIGNOFF_JOBS ?= 7

SIGNOFF_STEPS = signoff-run check-layout check-layout-negative check-ir \
	check-netlist-scan check-netlist-bist check-netlist-four-state check-netlist-negative views

ECO_SIGNOFF_STEPS = eco-flow eco-signoff-run eco-check-layout eco-check-ir \
	eco-check-netlist-scan eco-check-netlist-bist eco-check-netlist-four-state

RUN_STEPS = failed=""; \
	for step in $(1); do \
		$(MAKE) --no-print-directory $(3) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make $(2): failed:$$failed"; exit 1; fi; \
	echo "make $(2): every step passed"

signoff: $(FLOW_BUILD)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory -j2 signoff-1.0 signoff-1.1 || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-1.0: $(FLOW_BUILD)/6_final.gds
	@$(call RUN_STEPS,$(SIGNOFF_STEPS),signoff-1.0)

# The 1.1 side takes the finished 1.0 database as it is (-o), so that the
# two sides never check the 1.0 stages' hashes at the same time
signoff-1.1: $(FLOW_BUILD)/6_final.gds
	@$(call RUN_STEPS,$(ECO_SIGNOFF_STEPS),signoff-1.1,-o $(FLOW_BUILD)/6_final.odb -o $(FLOW_BUILD)/6_final.gds)

signoff-run: $(FLOW_BUILD)/6_final.gds
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/mussel_hpt

# The release bars of both configurations, on the databases that make
# signoff left, side by side
release:
	$(MAKE) --no-print-directory -j2 release-1.0 release-1.1

release-1.0: $(FLOW_BUILD)/6_final.gds
	signoff run $(CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release_1.0

release-1.1: $(ECO_FLOW)/6_final.gds eco-handoff-build
	signoff run $(ECO_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release_1.1

clean:
	rm -rf build/flow build/eco build/signoff build/ci build/views build/netsim build/layout_checks
