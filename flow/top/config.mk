# Top flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = kpd_top
export DESIGN_NICKNAME = kpd_top
KPD_BLOCK = $(KPD_ROOT)/flow/top

# Lane views, written from the lane's own database
KPD_LANE_VIEWS ?= $(KPD_ROOT)/build/lane/views
KPD_LANE_GDS ?= $(KPD_ROOT)/build/lane/results/asap7/kpd_lane/base/6_final.gds
export ADDITIONAL_LEFS += $(KPD_LANE_VIEWS)/kpd_lane.lef
export ADDITIONAL_GDS += $(KPD_LANE_GDS)
export SLOW_LIB_FILES += $(KPD_LANE_VIEWS)/kpd_lane_slow.lib
export FAST_LIB_FILES += $(KPD_LANE_VIEWS)/kpd_lane_fast.lib

# Synthesis
KPD_TOP_RTL ?= $(call KPD_RTL,design.json)
export VERILOG_FILES = $(KPD_TOP_RTL)
export SYNTH_BLACKBOXES = kpd_lane
export SYNTH_CANONICALIZE_TCL = $(KPD_BLOCK)/synth.tcl
export SDC_FILE = $(KPD_ROOT)/constraints/kpd_top.sdc
export KPD_SDC = $(SDC_FILE)

# Floorplan: the outline comes from the lane's
-include $(WORK_HOME)/outline.mk
export KPD_SETUP = $(KPD_BLOCK)/setup.tcl
export POST_FLOORPLAN_TCL = $(KPD_BLOCK)/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = $(KPD_BLOCK)/pdn.tcl
# The band keeps its rail joins to M7 only under the lanes' pin slots
export POST_PDN_TCL = $(KPD_BLOCK)/grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The 107 west pins share the band's 10 um of edge on M4 and M6
export IO_PLACER_H = M4 M6
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KPD_BLOCK)/scan.tcl
export PLACE_DENSITY = 0.60

# Clock tree
# Leaves in the band stay short: a cluster of 23 sinks spread along it had
# 235 ps of wire delay and left hold misses that repair could not mend.
export PRE_CTS_TCL = $(KPD_BLOCK)/clock.tcl
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 20
# Trunk buffers 100 um apart took 115 ps off the register tree's insertion
# delay at the slow corner, against the builder's 46 um (top-9)
export CTS_BUF_DISTANCE = 100
# The lane clock pins get a tree of their own after the register tree
export POST_CTS_TCL = $(KPD_BLOCK)/lane_clock.tcl

# Global route
# Ten extra iterations clear the band's last gcells over (56 with two) for
# 0.6% more wire and no long detours (top-grt10). After 30 with the clock
# nets' non-default rule, some guides were three times their pins'
# half-perimeter (top-13), so the count stays low.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(KPD_BLOCK)/route.tcl
# The kit has no antenna rules. Antenna repair after a congested global
# route also drops the routes that parasitics are estimated from (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(KPD_BLOCK)/final.tcl
