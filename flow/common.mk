# Shared flow settings

KPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KPD_KIT = $(FLOW_HOME)/platforms/asap7
export KPD_ROOT

export PLATFORM = asap7

include $(KPD_ROOT)/flow/rtl.mk

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = RVT SLVT

# SRAM views
KPD_SRAMS = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS += $(foreach m,$(KPD_SRAMS),$(KPD_KIT)/lef/$(m).lef)
export ADDITIONAL_LIBS += $(foreach m,$(KPD_SRAMS),$(KPD_KIT)/lib/NLDM/$(m).lib)

# Corners for every OpenROAD step
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan checks
export POST_PDN_TCL = $(KPD_ROOT)/flow/lib/grid_checks.tcl

# Placement and repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(KPD_ROOT)/flow/lib/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(KPD_ROOT)/flow/lib/place_checks.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(KPD_ROOT)/flow/lib/post_cts.tcl
