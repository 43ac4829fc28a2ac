# ==============================================================================
# backend.mk : clock tree, routing and final targets of mussel_hpt
# ==============================================================================

# Included after flow/flow.mk, whose build folders and content hashes it uses

BACKEND_THREADS ?= $(FLOW_THREADS)

# The clock-tree stage of the recorded run used 8 threads, and detailed
# routing and the repair after it, which run alone, 15
CTS_THREADS     ?= 8
DRT_THREADS     ?= 15

BACKEND_STAGE = openroad -threads $(2) -no_init -exit -log $(FLOW_LOGS)/$(1).log flow/$(1).tcl

# ------------------------------------------------------------------------------
# Clock trees and repair at both corners
# ------------------------------------------------------------------------------

cts_inputs = $(FLOW_BUILD)/3_place.odb flow/cts.tcl flow/clock_balance.tcl flow/port_registers.tcl \
	flow/corners.tcl $(FLOW_SDC)

.PHONY: cts
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_HASHES)/cts.sha256: | $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_HASHES)/cts.sha256
	@mkdir -p $(FLOW_LOGS)
	$(call BACKEND_STAGE,cts,$(CTS_THREADS))

# ------------------------------------------------------------------------------
# Global routing and repair on its parasitics
# ------------------------------------------------------------------------------

route_inputs = $(FLOW_BUILD)/4_cts.odb flow/route.tcl flow/corners.tcl $(FLOW_SDC)

.PHONY: route
route: $(FLOW_BUILD)/5_1_global_route.odb

$(FLOW_HASHES)/route.sha256: | $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_HASHES)/route.sha256
	@mkdir -p $(FLOW_LOGS)
	$(call BACKEND_STAGE,route,$(BACKEND_THREADS))

# ------------------------------------------------------------------------------
# Hold repair of the crossing ends in capture mode, then of the scan paths
# and crossing ends in shift mode, each in a session of its own
# ------------------------------------------------------------------------------

scan_hold_inputs = $(FLOW_BUILD)/5_1_global_route.odb flow/capture_hold.tcl flow/scan_hold.tcl \
	flow/crossing_ends.tcl flow/corners.tcl constraints/capture.sdc constraints/shift.sdc \
	constraints/test_ports.sdc $(FLOW_SDC)

.PHONY: scan_hold
scan_hold: $(FLOW_BUILD)/5_1_scan_hold.odb

$(FLOW_HASHES)/scan_hold.sha256: | $(FLOW_BUILD)/5_1_global_route.odb

$(FLOW_BUILD)/5_1_scan_hold.odb: $(FLOW_HASHES)/scan_hold.sha256
	@mkdir -p $(FLOW_LOGS)
	$(call BACKEND_STAGE,capture_hold,$(BACKEND_THREADS))
	$(call BACKEND_STAGE,scan_hold,$(BACKEND_THREADS))

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detail_route_inputs = $(FLOW_BUILD)/5_1_scan_hold.odb flow/detail_route.tcl flow/supply_blockage.tcl

.PHONY: detail_route
detail_route: $(FLOW_BUILD)/5_2_detail_route.odb

$(FLOW_HASHES)/detail_route.sha256: | $(FLOW_BUILD)/5_1_scan_hold.odb

$(FLOW_BUILD)/5_2_detail_route.odb: $(FLOW_HASHES)/detail_route.sha256
	@mkdir -p $(FLOW_LOGS)
	$(call BACKEND_STAGE,detail_route,$(DRT_THREADS))

# ------------------------------------------------------------------------------
# Repair on extracted parasitics, routing again, and fill
# ------------------------------------------------------------------------------

# The parasitics are extracted in a session of their own, hold_recovery.tcl
# lists the chain-hop delay cells that shift mode can spare,
# hold_additions.tcl the delay cells that shift and capture hold still need,
# and eco.tcl removes and inserts them, repairs, and writes
# 5_3_eco_preroute.odb. In a stage of its own, eco_route.tcl routes the
# changed nets again and writes 5_3_eco.odb, and vt_swap.tcl swaps
# threshold flavours on the setup paths of the routed design and writes
# 5_route.odb.
#
# eco.tcl holds the cells of the regions where the detailed-route stage
# was slow to converge as they are (flow/hard_regions.tcl), since in run
# 018 resized cells there kept the ECO route at over 1,100 markers. The
# resizer's buffer removal, gate cloning and pin swaps disconnect pins of
# dont_touch cells and stop with ODB-0370, so its setup repair there runs
# without those moves (sizing only).
eco_inputs = $(FLOW_BUILD)/5_2_detail_route.odb flow/extract.tcl flow/hold_recovery.tcl \
	flow/hold_additions.tcl flow/crossing_ends.tcl flow/eco.tcl flow/eco_clock.tcl flow/hard_regions.tcl \
	flow/route_access.tcl flow/port_registers.tcl flow/corners.tcl \
	flow/supply_blockage.tcl constraints/shift.sdc constraints/capture.sdc constraints/test_ports.sdc \
	$(FLOW_SDC)

eco_route_inputs = $(FLOW_BUILD)/5_3_eco_preroute.odb flow/eco_route.tcl flow/split_wires.tcl \
	flow/route_access.tcl flow/supply_blockage.tcl flow/vt_swap.tcl flow/corners.tcl $(FLOW_SDC)

# eco_route.tcl stops when the router finds a pin without an access point
# (DRT-1231), or in its first three routes that end with markers left, and
# lists the pins or markers; the next attempt takes out the wires around
# them (route_access.tcl). After twelve attempts, or any other stop, the
# router routes every net again (ECO_ROUTE_FULL=1), which in run 018 did
# not converge.
ECO_ROUTE = ( for attempt in 1 2 3 4 5 6 7 8 9 10 11 12; do \
		openroad -threads $(DRT_THREADS) -no_init -exit \
			-log $(FLOW_LOGS)/eco_route_$$attempt.log flow/eco_route.tcl && exit 0; \
		grep -q -e "DRT-1231" -e "markers left after detailed routing" $(FLOW_LOGS)/eco_route_$$attempt.log || exit 1; \
	done; exit 1 ) || \
	ECO_ROUTE_FULL=1 openroad -threads $(DRT_THREADS) -no_init -exit \
		-log $(FLOW_LOGS)/eco_route_full.log flow/eco_route.tcl

# hold_additions.tcl runs once for each test mode, with a log of its own.
# The three listing sessions read the same routed design and run side by
# side; each is a timing report, whose result does not depend on threads.
HOLD_ADDITIONS = openroad -threads 4 -no_init -exit -log $(FLOW_LOGS)/hold_additions_$(1).log \
	flow/hold_additions.tcl

.PHONY: eco eco_route
eco: $(FLOW_BUILD)/5_3_eco_preroute.odb
eco_route: $(FLOW_BUILD)/5_route.odb

$(FLOW_HASHES)/eco.sha256: | $(FLOW_BUILD)/5_2_detail_route.odb

$(FLOW_BUILD)/5_3_eco_preroute.odb: $(FLOW_HASHES)/eco.sha256
	@mkdir -p $(FLOW_LOGS)
	$(call BACKEND_STAGE,extract,$(BACKEND_THREADS))
	$(call BACKEND_STAGE,hold_recovery,4) & recovery=$$!; \
	HOLD_MODE=shift $(call HOLD_ADDITIONS,shift) & shift=$$!; \
	HOLD_MODE=capture $(call HOLD_ADDITIONS,capture) & capture=$$!; \
	wait $$recovery && wait $$shift && wait $$capture
	$(call BACKEND_STAGE,eco,$(DRT_THREADS))

$(FLOW_HASHES)/eco_route.sha256: | $(FLOW_BUILD)/5_3_eco_preroute.odb

$(FLOW_BUILD)/5_route.odb: $(FLOW_HASHES)/eco_route.sha256
	@mkdir -p $(FLOW_LOGS)
	rm -f $(FLOW_BUILD)/reports/5_3_eco_access.txt
	$(ECO_ROUTE)
	$(call BACKEND_STAGE,vt_swap,$(BACKEND_THREADS))

# ------------------------------------------------------------------------------
# Final ECO on the routed design, in the four sign-off modes
# ------------------------------------------------------------------------------

# final_extract.tcl extracts the routed design; final_eco.tcl then, in one
# session with incremental global routing open, takes the capture clocks
# of short port paths later and sizes (final_setup.tcl), runs one
# final_hold_list.tcl session for each sign-off mode side by side to list
# the hold paths that are short, inserts their delay cells where setup
# pays, routes the changed nets again and writes 5_5_final_eco.odb with
# its parasitics. A second round (FINAL_ROUND=2) repeats the repairs and
# listings on that routed database, without moving clocks, and writes
# 5_6_final_eco.odb. Each round routes in final_route.tcl sessions (below).
# Both rounds hold the cells of the hard regions in their sizing and slew
# repair and keep new cells out of them in legalisation, as eco.tcl does.
final_eco_inputs = $(FLOW_BUILD)/5_route.odb flow/final_extract.tcl flow/final_setup.tcl \
	flow/final_hold_list.tcl flow/final_eco.tcl flow/final_route.tcl flow/final_report.tcl flow/corners.tcl \
	flow/supply_blockage.tcl flow/route_access.tcl flow/split_wires.tcl flow/hard_regions.tcl flow/liberty.tcl \
	constraints/func.sdc constraints/bist.sdc constraints/shift.sdc constraints/capture.sdc \
	constraints/test_ports.sdc $(FLOW_SDC)

# A round: final_eco.tcl up to global routing, then final_route.tcl, which
# stops when the router finds a pin without an access point (DRT-1231), or
# in its first three routes that end with markers left, and lists the pins
# or markers; the next attempt takes out the wires around them.
# After twelve such attempts, as in the ECO stage, or any other stop, the
# router routes every net again (FINAL_ROUTE_FULL=1).
FINAL_ECO = FINAL_ROUND=$(1) openroad -threads $(DRT_THREADS) -no_init -exit \
		-log $(FLOW_LOGS)/final_eco_$(1).log flow/final_eco.tcl && \
	{ ( for attempt in 1 2 3 4 5 6 7 8 9 10 11 12; do \
		FINAL_ROUND=$(1) openroad -threads $(DRT_THREADS) -no_init -exit \
			-log $(FLOW_LOGS)/final_route_$(1)_$$attempt.log flow/final_route.tcl && exit 0; \
		grep -q -e "DRT-1231" -e "markers left after detailed routing" $(FLOW_LOGS)/final_route_$(1)_$$attempt.log || exit 1; \
	done; exit 1 ) || \
	FINAL_ROUND=$(1) FINAL_ROUTE_FULL=1 openroad -threads $(DRT_THREADS) -no_init -exit \
		-log $(FLOW_LOGS)/final_route_$(1)_full.log flow/final_route.tcl; }

.PHONY: final_eco
final_eco: $(FLOW_BUILD)/5_6_final_eco.odb

$(FLOW_HASHES)/final_eco.sha256: | $(FLOW_BUILD)/5_route.odb

$(FLOW_BUILD)/5_6_final_eco.odb: $(FLOW_HASHES)/final_eco.sha256
	@mkdir -p $(FLOW_LOGS)
	$(call BACKEND_STAGE,final_extract,$(BACKEND_THREADS))
	$(call FINAL_ECO,1)
	$(call FINAL_ECO,2)

# ------------------------------------------------------------------------------
# Final reports, database, GDS, netlist and parasitics
# ------------------------------------------------------------------------------

finish_inputs = $(FLOW_BUILD)/5_6_final_eco.odb flow/finish.tcl flow/liberty.tcl constraints/func.sdc $(FLOW_SDC)

.PHONY: finish
finish: $(FLOW_BUILD)/6_final.gds

$(FLOW_HASHES)/finish.sha256: | $(FLOW_BUILD)/5_6_final_eco.odb

# finish.tcl also writes 6_final.def, 6_final.v and 6_final.spef
$(FLOW_BUILD)/6_final.odb: $(FLOW_HASHES)/finish.sha256
	@mkdir -p $(FLOW_LOGS)
	$(call BACKEND_STAGE,finish,$(BACKEND_THREADS))

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

ASAP7_DIR   = $(FLOW_HOME)/platforms/asap7
CELL_LEFS   = $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS    = $(foreach flavour,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
MACRO_LEFS  = $(foreach name,fakeram_32x46 fakeram7_64x28 fakeram7_64x256 fakeram_256x64,$(ASAP7_DIR)/lef/$(name).lef)
LAYOUT_TECH = $(FLOW_BUILD)/objects/mussel_hpt.lyt

# KLayout resolves the technology's LEF paths from the folder of the DEF
# that it reads, and drops the signal vias without an error when they are
# wrong, so the paths are written relative to the build folder.
$(LAYOUT_TECH): $(ASAP7_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $< \
		--output $@ \
		--lef-files $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
		--reference-dir $(FLOW_BUILD)

# The cells are merged from the kit's GDS and stay instances. The fakeram
# macros have no layout in the kit and stay empty cells.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(LAYOUT_TECH)
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz \
		-rd design_name=mussel_hpt \
		-rd in_def=$(FLOW_BUILD)/6_final.def \
		-rd in_files="$(CELL_GDS)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(LAYOUT_TECH) \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/6_gds.log
