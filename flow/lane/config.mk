# Lane flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = kpd_lane
export DESIGN_NICKNAME = kpd_lane
KPD_BLOCK = $(KPD_ROOT)/flow/lane

# Synthesis
KPD_LANE_RTL ?= $(call KPD_RTL,designs/lane.json)
export VERILOG_FILES = $(KPD_LANE_RTL)
export SDC_FILE = $(KPD_ROOT)/constraints/kpd_lane.sdc
export KPD_SDC = $(SDC_FILE)
export SYNTH_CANONICALIZE_TCL = $(KPD_BLOCK)/synth.tcl

# Floorplan: the outline comes from the synthesized area
-include $(WORK_HOME)/outline.mk
export KPD_SETUP = $(KPD_BLOCK)/setup.tcl
export POST_FLOORPLAN_TCL = $(KPD_BLOCK)/floorplan.tcl
# The macros are placed by floorplan.tcl. The macro placer then only checks
# that they fit, which a halo would break for the full-height columns.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(KPD_BLOCK)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KPD_BLOCK)/scan.tcl
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(KPD_ROOT)/flow/lib/spares.tcl

# Clock tree
export PRE_CTS_TCL = $(KPD_BLOCK)/clock.tcl
# Port registers move to leaves near the mean arrival before repair
export POST_CTS_TCL = $(KPD_BLOCK)/post_cts.tcl
