# ==============================================================================
# config.mk : synthesis settings of mussel_hpt for ORFS
# ==============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = mussel_hpt
export PLATFORM        = asap7
export VERILOG_FILES  ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc

# The SDC sources its shared parts, so the period is given here
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ------------------------------------------------------------------------------
# Macros by their kit views
# ------------------------------------------------------------------------------

MACRO_NAMES = fakeram_32x46 fakeram7_64x28 fakeram7_64x256 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The stock adder map and RVT first leave deep arithmetic short of 1 ns at
# the slow corner, so adders go through ABC and every flavour is offered.
# LVT comes first because it gives the flops and clock buffers.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export SYNTH_HIERARCHICAL = 0

# ------------------------------------------------------------------------------
# Threads
# ------------------------------------------------------------------------------

export NUM_CORES = 8
