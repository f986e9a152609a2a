export DESIGN_NAME     = ccc
export DESIGN_NICKNAME = ccc
export PLATFORM        = asap7

export CCC_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export CCC_FLOW    := $(CCC_ROOT)/flow
export CCC_SDC_DIR := $(CCC_ROOT)/sdc

# SOURCES
# CCC_RTL replaces the RTL list, so the flow can be brought up on another top
export VERILOG_FILES = $(if $(strip $(CCC_RTL)),$(CCC_RTL),$(sort $(wildcard $(CCC_ROOT)/rtl/*.v)))
export SDC_FILE      = $(CCC_FLOW)/ccc.sdc
export CCC_FLOW_SDC  = $(CCC_FLOW)/ccc.sdc

# MACROS
export CCC_MACROS      = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(CCC_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(CCC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# CORNERS
# Synthesis maps at the slow corner; every later stage repairs against both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(CCC_FLOW)/setup.tcl

# SETTINGS BY STAGE
include $(CCC_FLOW)/synth.mk
include $(CCC_FLOW)/floorplan.mk
include $(CCC_FLOW)/place.mk
include $(CCC_FLOW)/cts.mk
