# ============================================================================
# config.mk
# Slice synthesis settings for OpenROAD-flow-scripts
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = tmu_slice
export DESIGN_NICKNAME = tmu_slice
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

LEVEL_RTL ?= $(PROJECT_ROOT)/rtl/tmu_pkg.sv \
             $(filter-out %/tmu_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
LEVEL_SDC ?= $(PROJECT_ROOT)/flow/constraints/tmu_slice.func.sdc

export VERILOG_FILES      = $(LEVEL_RTL)
export SDC_FILE           = $(LEVEL_SDC)
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

SLICE_MACROS           = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SLICE_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# The stock adder map and RVT mapping leave long carry chains at the slow
# corner, so adders go through ABC and LVT is the base flavour.
export CORNER                 = WC
export ASAP7_USE_VT          ?= LVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS            ?= -noabc
export ABC_AREA              ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 960
export SYNTH_MEMORY_MAX_BITS  = 4096
