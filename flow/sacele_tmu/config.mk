# ============================================================================
# config.mk
# Top synthesis settings for OpenROAD-flow-scripts
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = sacele_tmu
export DESIGN_NICKNAME = sacele_tmu
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

LEVEL_RTL ?= $(PROJECT_ROOT)/rtl/tmu_pkg.sv \
             $(filter-out %/tmu_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
LEVEL_SDC ?= $(PROJECT_ROOT)/flow/constraints/sacele_tmu.func.sdc

export VERILOG_FILES      = $(LEVEL_RTL)
export SDC_FILE           = $(LEVEL_SDC)
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros and the hardened slice
# ----------------------------------------------------------------------------

# The slice is a black box here, with the abstract and timing view that the
# slice flow writes. The slice's own macros are read as well, because the
# front end still resolves every module below a black box.
TOP_MACROS       = fakeram7_2048x39 fakeram7_256x32
SLICE_MACROS     = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS  = $(foreach m,$(TOP_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef) $(LEVEL_EXTRA_LEFS)
export ADDITIONAL_LIBS  = $(foreach m,$(TOP_MACROS) $(SLICE_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib) \
                          $(LEVEL_EXTRA_LIBS)
export SYNTH_BLACKBOXES = tmu_slice

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT          ?= LVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS            ?= -noabc
export ABC_AREA              ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 960
export SYNTH_MEMORY_MAX_BITS  = 4096
