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
# side. The ECO's build is the longer side, so the 1.0 side runs its steps
# one after the other with signoff on 5 cores, beside the ECO's routing on 8
# and 12 threads. The 1.1 side runs in groups, the steps of a group side by
# side: the ECO's stages beside the synthesis of the patched RTL; the views,
# four sessions at a time; signoff on 7 cores beside the own checks and
# netlist simulations of the ECO's netlist and its shift activity; last the
# IR check, which reads signoff's report. Every step runs even after a
# failure, but the groups after the ECO's stages run only once these have
# built the database, so that no two steps ever build a stage at the same
# time. The target fails if any step did. Clock slew is judged by signoff,
# so check-clock-slew is a report outside these lists.
SIGNOFF_JOBS    ?= 7
SIGNOFF_JOBS_10 ?= 5

SIGNOFF_STEPS = signoff-run check-layout check-layout-negative check-ir \
	check-netlist-scan check-netlist-bist check-netlist-four-state check-netlist-negative views

# Groups of the 1.1 side, their steps joined by +
ECO_SIGNOFF_GROUPS = eco-flow+eco-synth eco-handoff-build \
	eco-signoff-run+eco-check-layout+eco-check-netlist-scan+eco-check-netlist-bist+eco-check-netlist-four-state+eco-shift-activity \
	eco-check-ir

RUN_STEPS = failed=""; \
	for step in $(1); do \
		echo "make $(2): $$step started at $$(date +%T)"; \
		$(MAKE) --no-print-directory $(3) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make $(2): failed:$$failed"; exit 1; fi; \
	echo "make $(2): every step passed"

# Each step of a group is a make of its own in the background; the group
# ends when all have ended. After a failed first group the others are not
# started, and the target fails.
RUN_GROUPS = failed=""; notrun=""; first=1; \
	for group in $(1); do \
		if [ $$first = 0 ] && [ -n "$$failed" ] && [ "$$built" = 0 ]; then \
			notrun="$$notrun $${group//+/ }"; continue; \
		fi; \
		unset steps; declare -A steps; \
		for step in $${group//+/ }; do \
			echo "make $(2): $$step started at $$(date +%T)"; \
			$(MAKE) --no-print-directory $(3) $$step & steps[$$!]=$$step; \
		done; \
		for job in $${!steps[@]}; do \
			if wait -n -p ended; then echo "make $(2): $${steps[$$ended]} ended at $$(date +%T)"; \
			else failed="$$failed $${steps[$$ended]}"; echo "make $(2): $${steps[$$ended]} failed at $$(date +%T)"; fi; \
		done; \
		if [ $$first = 1 ]; then built=$$([ -z "$$failed" ] && echo 1 || echo 0); first=0; fi; \
	done; \
	if [ -n "$$notrun" ]; then echo "make $(2): not run:$$notrun"; fi; \
	if [ -n "$$failed" ]; then echo "make $(2): failed:$$failed"; exit 1; fi; \
	echo "make $(2): every step passed"

signoff: $(FLOW_BUILD)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory -j2 signoff-1.0 signoff-1.1 || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-1.0: $(FLOW_BUILD)/6_final.gds
	@$(call RUN_STEPS,$(SIGNOFF_STEPS),signoff-1.0,SIGNOFF_JOBS=$(SIGNOFF_JOBS_10))

# The 1.1 side takes the finished 1.0 database as it is (-o), so that the
# two sides never check the 1.0 stages' hashes at the same time
signoff-1.1: $(FLOW_BUILD)/6_final.gds
	@$(call RUN_GROUPS,$(ECO_SIGNOFF_GROUPS),signoff-1.1,-o $(FLOW_BUILD)/6_final.odb -o $(FLOW_BUILD)/6_final.gds)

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
