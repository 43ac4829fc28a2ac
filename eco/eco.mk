# ==============================================================================
# eco.mk : release 1.1 ECO on the final 1.0 database
# ==============================================================================

# Not part of the build since the block is implemented from the merged RTL
# (rtl/ holds the 1.1 change). These stages, eco/* and the configuration
# eco/mussel_hpt_eco.toml (then signoff/mussel_hpt_eco.toml) run at commit
# e0a2fee, whose Makefile includes this file.
#
# Included after the flow's makefiles. The 1.0 RTL, bench, constraints and
# flow scripts are read as they are; the ECO's own files are eco/*.

ECO_BUILD   := build/eco
ECO_HASHES  := $(ECO_BUILD)/hashes
ECO_FLOW    := $(ECO_BUILD)/flow
ECO_LOGS    := $(ECO_FLOW)/logs
ECO_CONFIG  := signoff/mussel_hpt_eco.toml
# The run whose final database the committed 1.1 views come from; the
# views' first lines name it, and a rebuild must give the same lines
ECO_RUN     := 016

# Thread counts of the recorded run 016: the edit and its routing on 8,
# the repair round and its routing on 12 (the router's result can depend
# on them)
ECO_THREADS       ?= 8
ECO_ROUND_THREADS ?= 12

.PHONY: eco-src eco-synth eco-patch eco-edit eco-flow eco-bench eco-mutants eco-coverage \
	eco-signoff-run eco-check-layout eco-check-ir eco-check-netlist-scan eco-check-netlist-bist \
	eco-check-netlist-four-state eco-check-netlist-negative eco-shift-activity eco-views eco-handoff-build eco-handoff \
	eco-image

# Each make writes its hash to a file of its own and moves it over the old
# one only when it differs, so that makes which check the same stage side by
# side (make signoff's groups) never meet in one file
$(ECO_HASHES)/%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(sort $($*_inputs)) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# ------------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ------------------------------------------------------------------------------

ECO_SOURCES := $(wildcard rtl/*.v) $(wildcard tb/*.sv)

eco_src_inputs = $(ECO_SOURCES) eco/rtl.patch eco/bench.patch

eco-src: $(ECO_BUILD)/src/patched

$(ECO_BUILD)/src/patched: $(ECO_HASHES)/eco_src.sha256
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl tb $(ECO_BUILD)/src/
	patch -d $(ECO_BUILD)/src -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_BUILD)/src -p1 --no-backup-if-mismatch < eco/bench.patch
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The same script and settings as the 1.0 synthesis, on the patched copy.
# Sign-off compares the ECO's final netlist with this one.
ECO_RTL_FILES = $(addprefix $(CURDIR)/$(ECO_BUILD)/src/,$(RTL_FILES))

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	VERILOG_FILES="$(ECO_RTL_FILES)" \
	WORK_HOME=$(CURDIR)/$(ECO_BUILD)/synth/orfs \
	RESULTS_DIR=$(CURDIR)/$(ECO_BUILD)/synth/results \
	LOG_DIR=$(CURDIR)/$(ECO_BUILD)/synth/logs \
	REPORTS_DIR=$(CURDIR)/$(ECO_BUILD)/synth/reports \
	OBJECTS_DIR=$(CURDIR)/$(ECO_BUILD)/synth/objects \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	NUM_CORES=$(FLOW_THREADS)

eco_synth_inputs = $(ECO_BUILD)/src/patched $(addprefix $(ECO_BUILD)/src/,$(RTL_FILES)) flow/config.mk

eco-synth: $(ECO_BUILD)/synth/results/1_2_yosys.v

$(ECO_HASHES)/eco_synth.sha256: | $(ECO_BUILD)/src/patched

$(ECO_BUILD)/synth/results/1_2_yosys.v: $(ECO_HASHES)/eco_synth.sha256
	rm -f $(ECO_BUILD)/synth/results/1_*
	$(ECO_ORFS) do-yosys-canonicalize
	$(ECO_ORFS) do-yosys
	@grep -A3 "Chip area" $(ECO_BUILD)/synth/reports/synth_stat.txt | head -4

# ------------------------------------------------------------------------------
# Patch cells
# ------------------------------------------------------------------------------

eco_patch_inputs = eco/patch_logic.v eco/patch_synth.tcl

eco-patch: $(ECO_BUILD)/patch/patch.json

$(ECO_BUILD)/patch/patch.json: $(ECO_HASHES)/eco_patch.sha256
	@mkdir -p $(@D)
	ECO_PATCH_DIR=$(ECO_BUILD)/patch yosys -q -c eco/patch_synth.tcl -l $(ECO_BUILD)/patch/synth.log

# ------------------------------------------------------------------------------
# Edit and routing of the changed nets
# ------------------------------------------------------------------------------

# The ECO's GDS is made by the flow's own rule in a make whose flow folder
# is the ECO's, which must not see the rules below
ifneq ($(FLOW_BUILD),$(ECO_FLOW))

# A round of routing as in flow/backend.mk: flow/final_route.tcl stops on a
# pin without an access point (DRT-1231) and lists it, the next attempt
# takes out the wires around the listed pins, and after four attempts the
# router routes every net again
ECO_ROUTE = { ( for attempt in 1 2 3 4; do \
		FLOW_BUILD=$(ECO_FLOW) FINAL_ROUND=$(1) openroad -threads $(2) -no_init -exit \
			-log $(ECO_LOGS)/final_route_$(1)_$$attempt.log flow/final_route.tcl && exit 0; \
		grep -q "DRT-1231" $(ECO_LOGS)/final_route_$(1)_$$attempt.log || exit 1; \
	done; exit 1 ) || \
	FLOW_BUILD=$(ECO_FLOW) FINAL_ROUND=$(1) FINAL_ROUTE_FULL=1 openroad -threads $(2) -no_init -exit \
		-log $(ECO_LOGS)/final_route_$(1)_full.log flow/final_route.tcl; }

eco_edit_inputs = $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/patch/patch.json eco/eco_edit.tcl flow/corners.tcl \
	flow/supply_blockage.tcl flow/final_route.tcl flow/final_report.tcl constraints/func.sdc $(FLOW_SDC)

eco-edit: $(ECO_FLOW)/5_5_final_eco.odb

$(ECO_HASHES)/eco_edit.sha256: | $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/patch/patch.json

$(ECO_FLOW)/5_5_final_eco.odb: $(ECO_HASHES)/eco_edit.sha256
	@mkdir -p $(ECO_LOGS)
	rm -f $(ECO_FLOW)/reports/5_5_final_access.txt
	FLOW_BUILD=$(ECO_FLOW) ECO_START_DB=$(FLOW_BUILD)/6_final.odb ECO_PATCH_DIR=$(ECO_BUILD)/patch \
		openroad -threads $(ECO_THREADS) -no_init -exit -log $(ECO_LOGS)/eco_edit.log eco/eco_edit.tcl
	$(call ECO_ROUTE,1,$(ECO_THREADS))

# ------------------------------------------------------------------------------
# Repair round, final files and GDS
# ------------------------------------------------------------------------------

# The second round of the 1.0 final ECO, on the edited and routed database:
# setup, slew and load repair and the hold cells of all four modes at SS
# and FF, then routing of the changed nets
eco_round_inputs = $(ECO_FLOW)/5_5_final_eco.odb flow/final_setup.tcl flow/final_hold_list.tcl \
	flow/final_eco.tcl flow/final_route.tcl flow/final_report.tcl flow/corners.tcl flow/supply_blockage.tcl \
	constraints/func.sdc constraints/bist.sdc constraints/shift.sdc constraints/capture.sdc \
	constraints/test_ports.sdc $(FLOW_SDC)

$(ECO_HASHES)/eco_round.sha256: | $(ECO_FLOW)/5_5_final_eco.odb

$(ECO_FLOW)/5_6_final_eco.odb: $(ECO_HASHES)/eco_round.sha256
	@mkdir -p $(ECO_LOGS)
	rm -f $(ECO_FLOW)/reports/5_6_final_access.txt
	FLOW_BUILD=$(ECO_FLOW) FINAL_ROUND=2 openroad -threads $(ECO_ROUND_THREADS) -no_init -exit \
		-log $(ECO_LOGS)/final_eco_2.log flow/final_eco.tcl
	$(call ECO_ROUTE,2,$(ECO_ROUND_THREADS))

eco_finish_inputs = $(ECO_FLOW)/5_6_final_eco.odb flow/finish.tcl constraints/func.sdc $(FLOW_SDC)

$(ECO_HASHES)/eco_finish.sha256: | $(ECO_FLOW)/5_6_final_eco.odb

$(ECO_FLOW)/6_final.odb: $(ECO_HASHES)/eco_finish.sha256
	FLOW_BUILD=$(ECO_FLOW) openroad -threads $(ECO_THREADS) -no_init -exit -log $(ECO_LOGS)/finish.log flow/finish.tcl

# The GDS rule of flow/backend.mk, with the flow folder set to the ECO's, so
# that its KLayout technology finds the LEFs from the ECO's DEF; -o keeps
# that make from looking at the stages behind the database
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/6_final.odb $@

endif

eco-flow: $(ECO_FLOW)/6_final.gds

# ------------------------------------------------------------------------------
# Function of the patched design
# ------------------------------------------------------------------------------

eco-bench: $(ECO_BUILD)/src/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

eco-mutants: $(ECO_BUILD)/src/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants --out build/signoff/eco_mutants

eco-coverage: $(ECO_BUILD)/src/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage --out build/signoff/eco_coverage

# ------------------------------------------------------------------------------
# Sign-off of the ECO and its own checks
# ------------------------------------------------------------------------------

# The checks and views below run in makes of their own, which take the 1.0
# database as it is (-o), since make passes no -o down and the 1.0 side of
# make signoff may be checking its stages' hashes at the same time
ECO_SUBMAKE  = $(MAKE) --no-print-directory -o $(FLOW_BUILD)/6_final.odb -o $(FLOW_BUILD)/6_final.gds

ECO_DB      := $(ECO_FLOW)/6_final.odb
ECO_NETLIST := $(ECO_FLOW)/6_final.v
ECO_CHECKS  := LAYOUT_BUILD=$(ECO_BUILD)/layout_checks DB=$(ECO_DB) NETLIST=$(ECO_NETLIST) \
	SHIFT_VCD=$(ECO_BUILD)/netsim/scan_activity/shift.vcd SIGNOFF_REPORT=build/signoff/mussel_hpt_eco/report.json

eco-signoff-run: $(ECO_FLOW)/6_final.gds $(ECO_BUILD)/synth/results/1_2_yosys.v eco-handoff-build
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/mussel_hpt_eco

eco-check-layout eco-check-ir: eco-%: $(ECO_FLOW)/6_final.odb
	NETSIM_BUILD=$(ECO_BUILD)/netsim $(ECO_SUBMAKE) $* $(ECO_CHECKS)

eco-check-netlist-scan eco-check-netlist-bist eco-check-netlist-four-state: eco-%: $(ECO_FLOW)/6_final.odb
	NETSIM_BUILD=$(ECO_BUILD)/netsim $(ECO_SUBMAKE) $* NETLIST=$(ECO_NETLIST)

# The shift activity that eco-check-ir reads, made beforehand beside the
# other simulations
eco-shift-activity: $(ECO_FLOW)/6_final.odb
	NETSIM_BUILD=$(ECO_BUILD)/netsim $(ECO_SUBMAKE) $(ECO_BUILD)/netsim/scan_activity/shift.vcd $(ECO_CHECKS)

# The negative runs write their logs under build/netsim, so they follow the
# 1.0 ones rather than run beside them
eco-check-netlist-negative: $(ECO_FLOW)/6_final.odb
	NETSIM_BUILD=$(ECO_BUILD)/netsim $(ECO_SUBMAKE) check-netlist-negative NETLIST=$(ECO_NETLIST)

# ------------------------------------------------------------------------------
# Views and hand-off
# ------------------------------------------------------------------------------

ECO_VIEWS := VIEWS_DIR=$(ECO_BUILD)/views VIEWS_FROM=$(ECO_FLOW) RUN=$(ECO_RUN)

# Each view is an OpenROAD session of its own, four at a time
eco-views: $(ECO_FLOW)/6_final.gds
	$(ECO_SUBMAKE) -j4 views $(ECO_VIEWS)

# The hand-off files as sign-off's rebuilt check reads them, beside the
# committed ones
eco-handoff-build: eco-views
	$(ECO_SUBMAKE) handoff $(ECO_VIEWS) HANDOFF_DIR=$(ECO_BUILD)/handoff

eco-handoff: eco-views
	$(ECO_SUBMAKE) handoff $(ECO_VIEWS)

# The picture of the final ECO database, with the added cells highlighted
$(ECO_FLOW)/reports/eco_cells.txt: $(ECO_FLOW)/6_final.odb $(FLOW_BUILD)/6_final.odb eco/eco_cells.tcl
	ECO_DB=$(ECO_FLOW)/6_final.odb ECO_START_DB=$(FLOW_BUILD)/6_final.odb ECO_CELLS=$@ \
		openroad -threads 4 -no_init -exit -log $(ECO_LOGS)/eco_cells.log eco/eco_cells.tcl

eco-image: $(ECO_FLOW)/reports/eco_cells.txt
	@mkdir -p build/image
	IMAGE_DB=$(ECO_FLOW)/6_final.odb IMAGE_PNG=$(CURDIR)/build/image/eco.png \
		IMAGE_HIGHLIGHT=$(ECO_FLOW)/reports/eco_cells.txt \
		xvfb-run -a openroad -no_init scripts/layout_image.tcl
	/usr/bin/convert build/image/eco.png -resize 70% -colors 64 PNG8:runs/images/eco.png
