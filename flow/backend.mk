# ==============================================================================
# backend.mk : clock tree, routing and final targets of mussel_hpt
# ==============================================================================

# Included after flow/flow.mk, whose content hashes and stage command it uses

BACKEND_THREADS ?= $(FLOW_THREADS)

BACKEND_STAGE = openroad -threads $(BACKEND_THREADS) -no_init -exit -log $(FLOW_LOGS)/$(1).log flow/$(1).tcl

# ------------------------------------------------------------------------------
# Clock trees and repair at both corners
# ------------------------------------------------------------------------------

cts_inputs = $(FLOW_BUILD)/3_place.odb flow/cts.tcl $(wildcard constraints/*.sdc)

.PHONY: cts
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_HASHES)/cts.sha256: | $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_HASHES)/cts.sha256
	@mkdir -p $(FLOW_LOGS)
	$(call BACKEND_STAGE,cts)

# ------------------------------------------------------------------------------
# Global and detailed routing, fill
# ------------------------------------------------------------------------------

route_inputs = $(FLOW_BUILD)/4_cts.odb flow/route.tcl $(wildcard constraints/*.sdc)

.PHONY: route
route: $(FLOW_BUILD)/5_route.odb

$(FLOW_HASHES)/route.sha256: | $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/5_route.odb: $(FLOW_HASHES)/route.sha256
	@mkdir -p $(FLOW_LOGS)
	$(call BACKEND_STAGE,route)

# ------------------------------------------------------------------------------
# Final reports, database, GDS, netlist and parasitics
# ------------------------------------------------------------------------------

finish_inputs = $(FLOW_BUILD)/5_route.odb flow/finish.tcl $(wildcard constraints/*.sdc)

FINAL_FILES = $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v \
	$(FLOW_BUILD)/6_final_slow.spef $(FLOW_BUILD)/6_final_fast.spef

.PHONY: finish
finish: $(FLOW_BUILD)/6_final.gds

$(FLOW_HASHES)/finish.sha256: | $(FLOW_BUILD)/5_route.odb

# The GDS is streamed by the platform's KLayout script from the final DEF,
# with the kit's cell layouts merged in as instances.
GDS_LAYER_TECH = $(FLOW_BUILD)/objects/klayout.lyt

$(GDS_LAYER_TECH): $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	@mkdir -p $(@D)
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(@D)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--stack-up $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $@ \
		--lef-files $(@D)/klayout_tech.lef \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef) \
		--def-dir $(abspath $(FLOW_BUILD))

$(FLOW_BUILD)/6_final.odb: $(FLOW_HASHES)/finish.sha256
	@mkdir -p $(FLOW_LOGS)
	$(call BACKEND_STAGE,finish)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(GDS_LAYER_TECH)
	klayout -zz -rd design_name=mussel_hpt \
		-rd in_def=$(FLOW_BUILD)/6_final.def \
		-rd in_files="$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
			$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
			$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds \
			$(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/gds/$(name).gds)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(GDS_LAYER_TECH) \
		-rd layer_map=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.layermap \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/6_gds.log
