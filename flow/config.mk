# ============================================================================
# config.mk: ORFS synthesis settings for the decoder block
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM    = asap7
export DESIGN_NAME = cdec

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE            = $(PROJECT_ROOT)/constraints/cdec_func.sdc
export SYNTH_HDL_FRONTEND  = slang

# Register arrays are read as memories and mapped to flops at read-in
# (canonicalize.tcl), so every flop is named by word and bit.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/canonicalize.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner for mapping, LVT first so flops and clock buffers are LVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT

SRAM_NAMES = fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32
ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(ASAP7_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(ASAP7_DIR)/lib/NLDM/$(name).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock full-adder map is slow at this clock, so adders go to ABC.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 1111
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_MEMORY_MAX_BITS   = 8192
export NUM_CORES              ?= 8
