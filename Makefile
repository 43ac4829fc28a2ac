# ==============================================================================
# Makefile : build, test and sign-off targets of mussel_hpt
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG      := signoff/mussel_hpt.toml

.PHONY: all ci ci-bench ci-flow ci-checks bench mutants coverage model proof signoff signoff-run \
	handoff-build shift-activity release clean check-clock-groups check-four-state image image-route image-final

all: signoff

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include flow/netsim.mk
include flow/layout_checks.mk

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

# Layout picture of the routed database after the ECO stage, as committed
# under runs/images
image-route: $(FLOW_BUILD)/5_route.odb
	@mkdir -p build/image
	IMAGE_DB=$(FLOW_BUILD)/5_route.odb IMAGE_PNG=$(CURDIR)/build/image/route.png IMAGE_WIRES=1 \
		xvfb-run -a openroad -no_init scripts/layout_image.tcl
	/usr/bin/convert build/image/route.png -resize 70% -colors 64 PNG8:runs/images/route.png

# Layout picture of the final database, as committed under runs/images
image-final: $(FLOW_BUILD)/6_final.odb
	@mkdir -p build/image
	IMAGE_DB=$(FLOW_BUILD)/6_final.odb IMAGE_PNG=$(CURDIR)/build/image/final.png IMAGE_WIRES=1 \
		xvfb-run -a openroad -no_init scripts/layout_image.tcl
	/usr/bin/convert build/image/final.png -resize 70% -colors 64 PNG8:runs/images/final.png

# Protocol models run outside CI
model:
	$(MAKE) -C protocol

# Stream range proof outside CI, on a copy of the predictor with its gate
# enables as register enables. The copy with the deliberate fault must end
# in a counterexample from reset that breaks the disjoint ranges.
PROOF_BUILD := build/formal/stream_ranges

proof:
	formal/stream_ranges_rtl.sh $(PROOF_BUILD)/design
	formal/stream_ranges_rtl.sh $(PROOF_BUILD)/mutant mutant
	cd formal && sby -f -d ../$(PROOF_BUILD)/design_run stream_ranges.sby design
	status=0; cd formal && sby -f -d ../$(PROOF_BUILD)/mutant_run stream_ranges.sby mutant || status=$$?; \
		[ $$status = 2 ] || { echo "proof: mutant run ended with status $$status, not a counterexample"; exit 1; }
	grep -q "returned FAIL for basecase" $(PROOF_BUILD)/mutant_run/logfile.txt
	grep -q "failed assertion stream_ranges_top.u_stream_predictor.disjoint " $(PROOF_BUILD)/mutant_run/logfile.txt
	@echo "proof: ranges proved disjoint, mutant caught"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The bench with coverage and mutants, the own simulations and the flow
# through placement run side by side.
ci:
	$(MAKE) -j3 --output-sync=target ci-bench ci-flow ci-checks

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/bench

ci-checks: check-clock-groups check-four-state

ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-negative
	$(MAKE) early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole run rebuilds every stage whose inputs changed, up to the GDS,
# then runs the sign-off steps in groups, the steps of a group side by side:
# the views and the hand-off copies that signoff's rebuilt check reads,
# beside the shift activity of the final netlist and its four-state reset
# simulation; then signoff on SIGNOFF_JOBS cores beside the own layout
# checks and the scan and BIST simulations of the final netlist; last the IR
# check, which reads signoff's report, and the netlist negative runs. Every
# step runs even after a failure, and the target fails if any step did.
# Clock slew is judged by signoff, so check-clock-slew is a report outside
# these lists.
SIGNOFF_JOBS ?= 10

# The run that the hand-off copies of this build name in their first lines:
# the run of release 1.2 whose views are to be delivered (run 024). The
# committed views in handoff/ name the run they were written from (run 016,
# release 1.1), so signoff's rebuilt check passes only once the views of
# the signed-off run are committed in their place.
HANDOFF_RUN := 024

SIGNOFF_GROUPS = handoff-build+shift-activity+check-netlist-four-state \
	signoff-run+check-layout+check-layout-negative+check-netlist-scan+check-netlist-bist \
	check-ir+check-netlist-negative

# Each step of a group is a make of its own in the background, which takes
# the final database as it is (-o); the group ends when all have ended
RUN_GROUPS = failed=""; \
	for group in $(1); do \
		unset steps; declare -A steps; \
		for step in $${group//+/ }; do \
			echo "make $(2): $$step started at $$(date +%T)"; \
			$(MAKE) --no-print-directory $(3) $$step & steps[$$!]=$$step; \
		done; \
		for job in $${!steps[@]}; do \
			if wait -n -p ended; then echo "make $(2): $${steps[$$ended]} ended at $$(date +%T)"; \
			else failed="$$failed $${steps[$$ended]}"; echo "make $(2): $${steps[$$ended]} failed at $$(date +%T)"; fi; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "make $(2): failed:$$failed"; exit 1; fi; \
	echo "make $(2): every step passed"

FINAL_AS_IS = -o $(FLOW_BUILD)/6_final.odb -o $(FLOW_BUILD)/6_final.gds

signoff: $(FLOW_BUILD)/6_final.gds
	@$(call RUN_GROUPS,$(SIGNOFF_GROUPS),signoff,$(FINAL_AS_IS))

signoff-run: $(FLOW_BUILD)/6_final.gds
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/mussel_hpt

# The hand-off copies as signoff's rebuilt check reads them, beside the
# committed ones; the views are written four sessions at a time
handoff-build: $(FLOW_BUILD)/6_final.gds
	$(MAKE) --no-print-directory $(FINAL_AS_IS) -j4 views
	$(MAKE) --no-print-directory $(FINAL_AS_IS) handoff HANDOFF_DIR=build/handoff RUN=$(HANDOFF_RUN)

# The shift activity that check-ir and check-layout-negative read
shift-activity: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory $(FINAL_AS_IS) $(SHIFT_VCD)

# The release bars, on the database that make signoff left
release: $(FLOW_BUILD)/6_final.gds handoff-build
	signoff run $(CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release

clean:
	rm -rf build/flow build/handoff build/signoff build/ci build/views build/netsim build/layout_checks build/formal
