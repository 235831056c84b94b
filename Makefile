# Hirson-KPD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Flow runs share the machine, so the thread count is fixed
NUM_CORES := 6

# Cells that the flow must not choose. Synthesis also keeps to RVT and plain
# flip-flops; repair may use SLVT, and sizes the scan flip-flops and clock gates.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

KPD_ROOT := $(CURDIR)
include flow/rtl.mk

# Stages run through the flow's do- targets, so that this file alone decides
# what is out of date: the flow's own rules would synthesize again after any
# change to the constraints. The flow's make runs one job, since its do-
# targets list the steps of a stage in order.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) FLOW_VARIANT=base

.PHONY: all
all: handoff

# ---------------------------------------------------------------------------
# Lane flow

LANE_WORK ?= $(CURDIR)/build/lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/kpd_lane/base
LANE_CONFIG = $(CURDIR)/flow/lane/config.mk
LANE_RTL = $(or $(KPD_LANE_RTL),$(call KPD_RTL,designs/lane.json))
# The view writers, the pictures and the ECO stages' route helper are no
# step of the base flows, so a change to them rebuilds only what reads them
FLOW_LIB_FILES = $(filter-out flow/lib/views.tcl flow/lib/view_clock.tcl flow/lib/picture.tcl flow/lib/route_stops.tcl,$(wildcard flow/lib/*.tcl))
LANE_FLOW_FILES = $(LANE_CONFIG) flow/common.mk $(FLOW_LIB_FILES) $(filter-out flow/lane/closure.tcl,$(wildcard flow/lane/*.tcl)) constraints/kpd_lane.sdc
ORFS_LANE = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) $(if $(LANE_QUICK),$(QUICK_SETTINGS))

# A quick lane run, for CI, places without timing optimization: no repair at
# the floorplan or after placement and no timing-driven placement. Every check
# of the flow still runs.
QUICK_SETTINGS = GPL_TIMING_DRIVEN=0 REMOVE_ABC_BUFFERS=1 POST_RESIZE_TCL=

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-views
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb

$(LANE_RESULTS)/1_synth.odb: $(LANE_RTL) $(LANE_CONFIG) flow/common.mk flow/lane/synth.tcl constraints/kpd_lane.sdc
	$(ORFS_LANE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

$(LANE_WORK)/outline.mk: $(LANE_RESULTS)/1_synth.odb flow/lane/outline.tcl
	KPD_SYNTH_ODB=$< KPD_OUTLINE=$@ openroad -no_init -exit -threads 1 flow/lane/outline.tcl

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_WORK)/outline.mk $(LANE_FLOW_FILES)
	$(ORFS_LANE) clean_floorplan clean_place clean_cts
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb
	$(ORFS_LANE) clean_place clean_cts
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-place

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb
	$(ORFS_LANE) clean_cts
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-cts

LANE_ROUTE_FLAGS = DONT_USE_CELLS="$(LAYOUT_DONT_USE)" SKIP_REPORT_METRICS=1

.PHONY: lane-route lane-final lane-gds
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.odb
lane-gds: $(LANE_RESULTS)/6_final.gds

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/4_cts.odb
	$(ORFS_LANE) clean_route clean_finish
	$(ORFS_LANE) $(LANE_ROUTE_FLAGS) do-route

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(ORFS_LANE) $(LANE_ROUTE_FLAGS) do-finish

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(ORFS_LANE) $(LANE_ROUTE_FLAGS) do-gds

# The lane's result is the flow's routed lane. The closure ECO stage of
# lane-5 (flow/lane/closure.tcl) names that database's cells and stays out of
# the chain.
LANE_CLOSURE_WORK ?= $(CURDIR)/build/lane-closure
LANE_CLOSURE_RESULTS = $(LANE_CLOSURE_WORK)/results/asap7/kpd_lane/base
LANE_FINAL = $(LANE_RESULTS)

.PHONY: lane-result
lane-result: $(LANE_FINAL)/6_final.gds

# Abstract views of the lane, one session a corner
# They come from the routed lane with its extracted parasitics, so the top's
# tree balances against the clock latency of the final layout.
LANE_VIEW_STAGE ?= 6_final
LANE_VIEWS = $(LANE_WORK)/views
LANE_VIEW_TREE = $(if $(filter 3_place,$(LANE_VIEW_STAGE)),0,1)
LANE_VIEW_SPEF = $(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_FINAL)/6_final.spef)

VIEW_LIBS_slow = SLOW_LIB_FILES
VIEW_LIBS_fast = FAST_LIB_FILES
VIEW_LIBS_typical = TC_NLDM_LIB_FILES ADDITIONAL_LIBS

# The lane's clock pin at the transition that the top's lane clock buffers
# deliver there (top-18: 20.1 ps at SS, 14.5 ps at TT, 11.8 ps at FF), and
# the fast view, which the top times hold with, with its clock-to-output
# arcs at the earliest arrival (flow/lib/views.tcl)
LANE_VIEW_CLOCK_slow = 20
LANE_VIEW_CLOCK_typical = 14.5
LANE_VIEW_CLOCK_fast = 12
VIEW_EARLY_fast = 1
LANE_VIEW_FLAGS = KPD_VIEW_CLOCK_TRANSITION=$(LANE_VIEW_CLOCK_$*) KPD_VIEW_EARLY_OUTPUTS=$(or $(VIEW_EARLY_$*),0)
TOP_VIEW_FLAGS = KPD_VIEW_EARLY_OUTPUTS=$(or $(VIEW_EARLY_$*),0)

lane-views: $(LANE_VIEWS)/kpd_lane_slow.lib $(LANE_VIEWS)/kpd_lane_fast.lib $(LANE_VIEWS)/kpd_lane_typical.lib

$(LANE_VIEWS)/kpd_lane_%.lib: $(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_FINAL),$(LANE_RESULTS))/$(LANE_VIEW_STAGE).odb flow/lib/views.tcl
	mkdir -p $(LANE_VIEWS)
	$(LANE_VIEW_FLAGS) KPD_VIEW_CORNER=$* KPD_VIEW_ODB=$< KPD_VIEW_DIR=$(LANE_VIEWS) KPD_VIEW_TREE=$(LANE_VIEW_TREE) KPD_VIEW_SPEF=$(LANE_VIEW_SPEF) \
	  KPD_SDC=$(CURDIR)/constraints/kpd_lane.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  KPD_VIEW_LIBS="$$($(ORFS_LANE) $(addprefix print-,$(VIEW_LIBS_$*)) | sed 's/^[A-Z_]*: //')" \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/lib/views.tcl

$(LANE_VIEWS)/kpd_lane.lef: $(LANE_VIEWS)/kpd_lane_slow.lib

# Mean clock arrival inside the routed lane at each corner, from its clock
# pin (flow/lib/view_clock.tcl): the top's repair stage sets its register
# tree against the lanes' registers with it
LANE_VIEW_CLOCKS = $(LANE_VIEWS)/kpd_lane_slow.clock $(LANE_VIEWS)/kpd_lane_fast.clock

$(LANE_VIEWS)/kpd_lane_%.clock: $(LANE_FINAL)/6_final.odb flow/lib/view_clock.tcl
	mkdir -p $(LANE_VIEWS)
	KPD_VIEW_CLOCK_TRANSITION=$(LANE_VIEW_CLOCK_$*) KPD_VIEW_CORNER=$* KPD_VIEW_ODB=$< KPD_VIEW_DIR=$(LANE_VIEWS) \
	  KPD_VIEW_SPEF=$(LANE_FINAL)/6_final.spef KPD_SDC=$(CURDIR)/constraints/kpd_lane.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  KPD_VIEW_LIBS="$$($(ORFS_LANE) $(addprefix print-,$(VIEW_LIBS_$*)) | sed 's/^[A-Z_]*: //')" \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/lib/view_clock.tcl

# ---------------------------------------------------------------------------
# Top flow

TOP_WORK ?= $(CURDIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/kpd_top/base
TOP_CONFIG = $(CURDIR)/flow/top/config.mk
TOP_RTL = $(or $(KPD_TOP_RTL),$(call KPD_RTL,design.json))
TOP_FLOW_FILES = $(TOP_CONFIG) flow/common.mk $(FLOW_LIB_FILES) $(filter-out flow/top/closure.tcl flow/top/repair.tcl flow/top/vt_swap.tcl,$(wildcard flow/top/*.tcl)) constraints/kpd_top.sdc
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) KPD_LANE_VIEWS=$(LANE_VIEWS)

.PHONY: top-netlist top-synth top-floorplan top-place top-cts top-grt
top-netlist: $(TOP_RESULTS)/1_2_yosys.v
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_RTL) $(TOP_CONFIG) flow/common.mk flow/top/synth.tcl constraints/kpd_top.sdc
	$(ORFS_TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(LANE_VIEWS)/kpd_lane.lef $(LANE_VIEWS)/kpd_lane_slow.lib $(LANE_VIEWS)/kpd_lane_fast.lib
	$(ORFS_TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-1_synth

$(TOP_WORK)/outline.mk: $(LANE_VIEWS)/kpd_lane.lef flow/top/outline.tcl
	mkdir -p $(TOP_WORK)
	KPD_LANE_LEF=$< KPD_OUTLINE=$@ tclsh flow/top/outline.tcl

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/outline.mk $(TOP_FLOW_FILES) $(LANE_VIEWS)/kpd_lane_slow.lib $(LANE_VIEWS)/kpd_lane_fast.lib
	$(ORFS_TOP) clean_floorplan clean_place clean_cts clean_route
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(ORFS_TOP) clean_place clean_cts clean_route
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb
	$(ORFS_TOP) clean_cts clean_route
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(ORFS_TOP) clean_route
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-grt

TOP_ROUTE_FLAGS = DONT_USE_CELLS="$(LAYOUT_DONT_USE)" SKIP_REPORT_METRICS=1

.PHONY: top-route top-final top-gds
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(ORFS_TOP) clean_finish
	$(ORFS_TOP) $(TOP_ROUTE_FLAGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(ORFS_TOP) $(TOP_ROUTE_FLAGS) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(LANE_FINAL)/6_final.gds
	$(ORFS_TOP) $(TOP_ROUTE_FLAGS) KPD_LANE_GDS=$(LANE_FINAL)/6_final.gds do-gds

# Repair slew, hold and setup on the routed top with an incremental route
# (flow/top/repair.tcl), in a work folder of its own
TOP_REPAIR_WORK ?= $(TOP_WORK)-repair
TOP_REPAIR_RESULTS = $(TOP_REPAIR_WORK)/results/asap7/kpd_top/base
ORFS_TOP_REPAIR = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_REPAIR_WORK) KPD_LANE_VIEWS=$(LANE_VIEWS)
# A run that the router stops on a pin without access (DRT-1231) is made
# again, with that pin's net routed afresh, as for the ECO lane
TOP_REPAIR_STOPS = $(TOP_REPAIR_WORK)/route_stops.txt

$(TOP_REPAIR_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb flow/top/repair.tcl flow/top/vt_swap.tcl flow/top/eco/legalize.tcl flow/top/eco/clock_slew.tcl flow/top/eco/late_leaves.tcl \
  flow/top/eco/clock_balance.tcl $(LANE_VIEW_CLOCKS)
	mkdir -p $(TOP_REPAIR_RESULTS)
	cp $(TOP_WORK)/outline.mk $(TOP_REPAIR_WORK)/outline.mk
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_REPAIR_RESULTS)/
	rm -f $@ $(TOP_REPAIR_STOPS)
	for attempt in 1 2 3; do \
	  $(ORFS_TOP_REPAIR) $(TOP_ROUTE_FLAGS) KPD_REPAIR_ODB=$< KPD_REPAIR_SPEF=$(TOP_RESULTS)/6_final.spef KPD_BALANCE_VIEWS=$(LANE_VIEWS) \
	    KPD_REPAIR_STOPS=$(TOP_REPAIR_STOPS) RUN_SCRIPT=$(CURDIR)/flow/top/repair.tcl \
	    RUN_LOG_NAME_STEM=6_0_repair_$$attempt run && break; \
	  grep -q DRT-1231 $(TOP_REPAIR_WORK)/logs/asap7/kpd_top/base/6_0_repair_$$attempt.log || exit 1; \
	done
	test -s $@
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_REPAIR_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_REPAIR_RESULTS)/6_final.sdc

$(TOP_REPAIR_RESULTS)/6_final.odb: $(TOP_REPAIR_RESULTS)/6_1_fill.odb
	$(ORFS_TOP_REPAIR) $(TOP_ROUTE_FLAGS) do-6_report

$(TOP_REPAIR_RESULTS)/6_final.gds: $(TOP_REPAIR_RESULTS)/6_final.odb $(LANE_FINAL)/6_final.gds
	$(ORFS_TOP_REPAIR) $(TOP_ROUTE_FLAGS) KPD_LANE_GDS=$(LANE_FINAL)/6_final.gds do-gds

# Closing round on the repaired top: time both corners on the lane's views
# and the repair's final extraction, and repair only what fails, with the
# top-eco stage's script (flow/top/eco/eco_top.tcl). The repair's own
# timing sees its new nets without parasitics, so a few hold checks can
# stay a little short (top-19b: -2.1 ps at FF on three endpoints).
TOP_CLOSE_WORK ?= $(TOP_WORK)-close
TOP_CLOSE_RESULTS = $(TOP_CLOSE_WORK)/results/asap7/kpd_top/base
ORFS_TOP_CLOSE = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_CLOSE_WORK) KPD_LANE_VIEWS=$(LANE_VIEWS)

$(TOP_CLOSE_RESULTS)/6_1_fill.odb: $(TOP_REPAIR_RESULTS)/6_final.odb flow/top/eco/eco_top.tcl flow/top/eco/repair.tcl flow/top/vt_swap.tcl flow/top/eco/legalize.tcl flow/lib/route_stops.tcl
	mkdir -p $(TOP_CLOSE_RESULTS)
	rm -f $@ $(TOP_CLOSE_WORK)/route_stops.txt
	cp $(TOP_REPAIR_WORK)/outline.mk $(TOP_CLOSE_WORK)/outline.mk
	cp $(TOP_REPAIR_RESULTS)/1_2_yosys.v $(TOP_REPAIR_RESULTS)/1_2_yosys.sdc $(TOP_CLOSE_RESULTS)/
	for attempt in 1 2 3; do \
	  $(ORFS_TOP_CLOSE) $(TOP_ROUTE_FLAGS) KPD_CLOSE=1 KPD_ECO_TOP_START=$< KPD_ECO_TOP_SPEF=$(TOP_REPAIR_RESULTS)/6_final.spef \
	    KPD_ROUTE_STOPS=$(TOP_CLOSE_WORK)/route_stops.txt RUN_SCRIPT=$(CURDIR)/flow/top/eco/eco_top.tcl \
	    RUN_LOG_NAME_STEM=6_0_close_$$attempt run && break; \
	  grep -q DRT-1231 $(TOP_CLOSE_WORK)/logs/asap7/kpd_top/base/6_0_close_$$attempt.log || exit 1; \
	done
	test -s $@
	cp $(TOP_REPAIR_RESULTS)/6_final.sdc $(TOP_CLOSE_RESULTS)/6_1_fill.sdc
	cp $(TOP_REPAIR_RESULTS)/6_final.sdc $(TOP_CLOSE_RESULTS)/6_final.sdc

$(TOP_CLOSE_RESULTS)/6_final.odb: $(TOP_CLOSE_RESULTS)/6_1_fill.odb
	$(ORFS_TOP_CLOSE) $(TOP_ROUTE_FLAGS) do-6_report

$(TOP_CLOSE_RESULTS)/6_final.gds: $(TOP_CLOSE_RESULTS)/6_final.odb $(LANE_FINAL)/6_final.gds
	$(ORFS_TOP_CLOSE) $(TOP_ROUTE_FLAGS) KPD_LANE_GDS=$(LANE_FINAL)/6_final.gds do-gds

# Hold margin of the input ports for flat timing (flow/top/eco/port_hold.tcl):
# for each register input that the core clock's input ports reach with less
# than 6 ps of hold at FF, and as much more as the mean of all registers,
# the lanes' included, lies before the top's own at FF (flat timing counts
# the input budgets from it), a buffer on its hold path where the path has
# left the setup-critical ones, kept while the setup slack through it at SS
# stays at 20 ps (judged before the new nets are extracted; top-20 lost up
# to 32 ps more on a far-legalized buffer).
TOP_PORT_HOLD_WORK ?= $(TOP_WORK)-porthold
TOP_PORT_HOLD_RESULTS = $(TOP_PORT_HOLD_WORK)/results/asap7/kpd_top/base
ORFS_TOP_PORT_HOLD = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_PORT_HOLD_WORK) KPD_LANE_VIEWS=$(LANE_VIEWS)

$(TOP_PORT_HOLD_RESULTS)/6_1_fill.odb: $(TOP_CLOSE_RESULTS)/6_final.odb flow/top/eco/port_hold.tcl flow/lib/route_stops.tcl \
  flow/top/eco/clock_balance.tcl $(LANE_VIEW_CLOCKS)
	mkdir -p $(TOP_PORT_HOLD_RESULTS)
	rm -f $@ $(TOP_PORT_HOLD_WORK)/route_stops.txt
	cp $(TOP_CLOSE_WORK)/outline.mk $(TOP_PORT_HOLD_WORK)/outline.mk
	cp $(TOP_CLOSE_RESULTS)/1_2_yosys.v $(TOP_CLOSE_RESULTS)/1_2_yosys.sdc $(TOP_PORT_HOLD_RESULTS)/
	for attempt in 1 2 3; do \
	  $(ORFS_TOP_PORT_HOLD) $(TOP_ROUTE_FLAGS) KPD_PORT_HOLD_ODB=$< KPD_PORT_HOLD_SPEF=$(TOP_CLOSE_RESULTS)/6_final.spef \
	    KPD_PORT_HOLD_TARGET=6 KPD_PORT_HOLD_SETUP=20 KPD_PORT_HOLD_VIEWS=$(LANE_VIEWS) KPD_ROUTE_STOPS=$(TOP_PORT_HOLD_WORK)/route_stops.txt \
	    RUN_SCRIPT=$(CURDIR)/flow/top/eco/port_hold.tcl RUN_LOG_NAME_STEM=6_0_port_hold_$$attempt run && break; \
	  grep -q DRT-1231 $(TOP_PORT_HOLD_WORK)/logs/asap7/kpd_top/base/6_0_port_hold_$$attempt.log || exit 1; \
	done
	test -s $@
	cp $(TOP_CLOSE_RESULTS)/6_final.sdc $(TOP_PORT_HOLD_RESULTS)/6_1_fill.sdc
	cp $(TOP_CLOSE_RESULTS)/6_final.sdc $(TOP_PORT_HOLD_RESULTS)/6_final.sdc

$(TOP_PORT_HOLD_RESULTS)/6_final.odb: $(TOP_PORT_HOLD_RESULTS)/6_1_fill.odb
	$(ORFS_TOP_PORT_HOLD) $(TOP_ROUTE_FLAGS) do-6_report

$(TOP_PORT_HOLD_RESULTS)/6_final.gds: $(TOP_PORT_HOLD_RESULTS)/6_final.odb $(LANE_FINAL)/6_final.gds
	$(ORFS_TOP_PORT_HOLD) $(TOP_ROUTE_FLAGS) KPD_LANE_GDS=$(LANE_FINAL)/6_final.gds do-gds

# Second pass of the port hold stage, on the first pass's routed and
# extracted result. The first pass judges its buffers before they are
# legalized and their nets extracted, and its route changes the wires of
# the nets it touches: on top-20 the worst hold path into
# u_egress/m_axis_tdata[27] moved to a branch that the first pass had not
# buffered (+16.8 ps at FF before, +11.9 ps after), and flat timing missed
# hold there by 4.6 ps, where the setup slack through that branch at SS was
# 78.4 ps (flat). The second pass reads the first's extraction. Its base
# target is 9 ps: flat timing of top-20 read these inputs 16.5 ps before
# the top's own reference, 2.7 ps more than the 13.8 ps between the means
# that the stage adds.
TOP_PORT_HOLD2_WORK ?= $(TOP_WORK)-porthold2
TOP_PORT_HOLD2_RESULTS = $(TOP_PORT_HOLD2_WORK)/results/asap7/kpd_top/base
ORFS_TOP_PORT_HOLD2 = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_PORT_HOLD2_WORK) KPD_LANE_VIEWS=$(LANE_VIEWS)

$(TOP_PORT_HOLD2_RESULTS)/6_1_fill.odb: $(TOP_PORT_HOLD_RESULTS)/6_final.odb flow/top/eco/port_hold.tcl flow/lib/route_stops.tcl \
  flow/top/eco/clock_balance.tcl $(LANE_VIEW_CLOCKS)
	mkdir -p $(TOP_PORT_HOLD2_RESULTS)
	rm -f $@ $(TOP_PORT_HOLD2_WORK)/route_stops.txt
	cp $(TOP_PORT_HOLD_WORK)/outline.mk $(TOP_PORT_HOLD2_WORK)/outline.mk
	cp $(TOP_PORT_HOLD_RESULTS)/1_2_yosys.v $(TOP_PORT_HOLD_RESULTS)/1_2_yosys.sdc $(TOP_PORT_HOLD2_RESULTS)/
	for attempt in 1 2 3; do \
	  $(ORFS_TOP_PORT_HOLD2) $(TOP_ROUTE_FLAGS) KPD_PORT_HOLD_ODB=$< KPD_PORT_HOLD_SPEF=$(TOP_PORT_HOLD_RESULTS)/6_final.spef \
	    KPD_PORT_HOLD_TARGET=9 KPD_PORT_HOLD_SETUP=20 KPD_PORT_HOLD_VIEWS=$(LANE_VIEWS) KPD_ROUTE_STOPS=$(TOP_PORT_HOLD2_WORK)/route_stops.txt \
	    RUN_SCRIPT=$(CURDIR)/flow/top/eco/port_hold.tcl RUN_LOG_NAME_STEM=6_0_port_hold_$$attempt run && break; \
	  grep -q DRT-1231 $(TOP_PORT_HOLD2_WORK)/logs/asap7/kpd_top/base/6_0_port_hold_$$attempt.log || exit 1; \
	done
	test -s $@
	cp $(TOP_PORT_HOLD_RESULTS)/6_final.sdc $(TOP_PORT_HOLD2_RESULTS)/6_1_fill.sdc
	cp $(TOP_PORT_HOLD_RESULTS)/6_final.sdc $(TOP_PORT_HOLD2_RESULTS)/6_final.sdc

$(TOP_PORT_HOLD2_RESULTS)/6_final.odb: $(TOP_PORT_HOLD2_RESULTS)/6_1_fill.odb
	$(ORFS_TOP_PORT_HOLD2) $(TOP_ROUTE_FLAGS) do-6_report

$(TOP_PORT_HOLD2_RESULTS)/6_final.gds: $(TOP_PORT_HOLD2_RESULTS)/6_final.odb $(LANE_FINAL)/6_final.gds
	$(ORFS_TOP_PORT_HOLD2) $(TOP_ROUTE_FLAGS) KPD_LANE_GDS=$(LANE_FINAL)/6_final.gds do-gds

# The top's result is the top after the port hold stage's second pass. The closure rounds of top-14
# (flow/top/closure.mk) rerouted the nets that its grid stacks blocked, and
# stay out of the chain since the band keeps stacks only under the lanes'
# pin slots.
TOP_FINAL_WORK ?= $(TOP_PORT_HOLD2_WORK)
TOP_FINAL = $(TOP_FINAL_WORK)/results/asap7/kpd_top/base

.PHONY: top-result
top-result: $(TOP_FINAL)/6_final.gds

# ---------------------------------------------------------------------------
# Checks

# Floorplan and scan targets of the placed lane
LANE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y IO_PLACER_V

.PHONY: lane-check
lane-check: $(LANE_RESULTS)/3_place.odb
	KPD_LEVEL=lane KPD_PLACED=$< KPD_SYNTH=$(LANE_RESULTS)/1_synth.odb \
	  KPD_SETTINGS="$$($(ORFS_LANE) $(addprefix print-,$(LANE_SETTINGS)))" \
	  openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

# Floorplan and scan targets of the placed top
TOP_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_V IO_PLACER_H

.PHONY: top-check
top-check: $(TOP_RESULTS)/3_place.odb
	KPD_LEVEL=top KPD_PLACED=$< \
	  KPD_SETTINGS="$$($(ORFS_TOP) $(addprefix print-,$(TOP_SETTINGS)))" \
	  openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

# Wires across the band centre and overflow by area, from a global route
# with congestion allowed
TOP_BAND = $(TOP_WORK)/band

.PHONY: top-band
top-band: $(TOP_BAND)/band_route.odb flow/top/band_report.tcl
	KPD_GRT_ODB=$< KPD_CONGESTION=$(TOP_BAND)/congestion.rpt \
	  openroad -no_init -exit -threads 1 flow/top/band_report.tcl | tee $(TOP_BAND)/band_report.txt

$(TOP_BAND)/band_route.odb: $(TOP_RESULTS)/4_cts.odb flow/top/band_route.tcl
	mkdir -p $(TOP_BAND)
	KPD_CTS_ODB=$< KPD_BAND_DIR=$(TOP_BAND) openroad -no_init -exit -threads $(NUM_CORES) flow/top/band_route.tcl \
	  | tee $(TOP_BAND)/band_route.log

# Nets of the top's global route whose guides are longest against their
# pins' half-perimeter
.PHONY: top-grt-detours
top-grt-detours: $(TOP_RESULTS)/5_1_grt.odb flow/top/grt_detours.tcl
	KPD_GRT_ODB=$< KPD_DETOUR_RATIO=1.5 KPD_DETOUR_COUNT=20 \
	  openroad -no_init -exit -threads 1 flow/top/grt_detours.tcl

# SLVT share of the placed lane
.PHONY: lane-slvt top-slvt
lane-slvt: $(LANE_RESULTS)/3_place.odb
	KPD_ODB=$< openroad -no_init -exit -threads 1 scripts/slvt_share.tcl

top-slvt: $(TOP_RESULTS)/3_place.odb
	KPD_ODB=$< openroad -no_init -exit -threads 1 scripts/slvt_share.tcl

# Layout pictures of the placed levels, cells coloured by top-level instance
.PHONY: lane-picture top-picture
lane-picture: $(LANE_WORK)/lane_placed.png
top-picture: $(TOP_WORK)/top_placed.png
.PHONY: top-routed-picture

$(LANE_WORK)/lane_placed.png: $(LANE_RESULTS)/3_place.odb flow/lib/picture.tcl flow/lib/picture.py
$(TOP_WORK)/top_placed.png: $(TOP_RESULTS)/3_place.odb flow/lib/picture.tcl flow/lib/picture.py
$(LANE_WORK)/lane_placed.png $(TOP_WORK)/top_placed.png:
	KPD_PICTURE_ODB=$< KPD_PICTURE_DATA=$(@:.png=.tsv) openroad -no_init -exit -threads 1 flow/lib/picture.tcl
	klayout -zz -r flow/lib/picture.py -rd data=$(@:.png=.tsv) -rd out=$@

# The routed top, from the final report's routing picture, scaled to 1200
# pixels for runs/
top-routed-picture: $(TOP_FINAL_WORK)/top_routed.png
$(TOP_FINAL_WORK)/top_routed.png: $(TOP_FINAL)/6_final.odb
	convert $(TOP_FINAL_WORK)/reports/asap7/kpd_top/base/final_routing.webp.png -resize 1200x -strip PNG24:$@

# Early sign-off: constraints and taps before routing
.PHONY: lane-early top-early
lane-early: $(LANE_RESULTS)/3_place.odb
	signoff run signoff/lane.toml --early $<

top-early: $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/top.toml --early $<

# Continuous integration: a quick lane through placement with its checks, and
# the early sign-off of both levels, in a folder of their own
CI_WORK = $(CURDIR)/build/ci

.PHONY: ci-flow
ci-flow:
	$(MAKE) lane-place lane-check lane-slvt lane-early LANE_WORK=$(CI_WORK)/lane LANE_QUICK=1
	$(MAKE) top-early TOP_WORK=$(CI_WORK)/top

# ---------------------------------------------------------------------------
# Function checks

.PHONY: review-test model-test unit-test xreset function-lane function-top mutants-lane mutants-top ci-function
model-test:
	python3 tests/model/test_model.py

# Unit benches, shortened for CI by their own knobs
unit-test:
	STEPS=20000 SEEDS="1 2" tests/unit/run_harris.sh
	IMAGES=6 tests/unit/run_nms.sh
	tests/unit/run_lane_front.sh

xreset:
	scripts/xreset.sh lane
	scripts/xreset.sh top

# Directed cases of the configuration chain and the APB reset hold
review-test:
	tests/review/run_review.sh

# Mutants run beside the other function checks, in a folder of their own
function-lane:
	signoff run signoff/lane.toml --only lock,design,bench,coverage --out build/signoff/lane-function

mutants-lane:
	signoff run signoff/lane.toml --only mutants --out build/signoff/lane-mutants

function-top:
	signoff run signoff/top.toml --only lock,design,bench,coverage --out build/signoff/top-function

mutants-top:
	signoff run signoff/top.toml --only mutants --out build/signoff/top-mutants

ci-function: mutants-top function-top mutants-lane function-lane review-test model-test unit-test xreset eco-bench

# ---------------------------------------------------------------------------
# Continuous integration: the function checks beside the lane flow through
# placement, with six jobs so the halves run side by side

.PHONY: ci
ci:
	$(MAKE) -j6 ci-flow ci-function

# ---------------------------------------------------------------------------
# Sign-off of both levels and the project's own checks beside it

SIGNOFF_LANE = build/signoff/lane
SIGNOFF_TOP = build/signoff/top

.PHONY: signoff signoff-lane signoff-top scan-shift flat-timing targets slvt-final
signoff-lane: lane-result lane-views
	signoff run signoff/lane.toml

signoff-top: top-result lane-views
	signoff run signoff/top.toml

scan-shift: lane-result top-result
	scripts/scan_shift.sh lane $(LANE_FINAL)/6_final.v
	scripts/scan_shift.sh top $(TOP_FINAL)/6_final.v $(LANE_FINAL)/6_final.v

flat-timing:
	scripts/flat_timing.sh --out build/flat

targets:
	python3 scripts/targets.py $(SIGNOFF_LANE)/report.json $(SIGNOFF_TOP)/report.json

slvt-final: lane-result top-result
	KPD_ODB=$(LANE_FINAL)/6_final.odb openroad -no_init -exit -threads 1 scripts/slvt_share.tcl
	KPD_ODB=$(TOP_FINAL)/6_final.odb openroad -no_init -exit -threads 1 scripts/slvt_share.tcl

# Every check runs, and the target fails if any of them failed. The checks
# run in three chains, side by side where their inputs allow, so that the
# whole release fits in a working day: the lane's own chain (its sign-off,
# the reset simulations and the ECO lane) beside the top's build, then the
# top's checks beside the ECO top. The ECO lane's route waits for the top's
# detailed route, since the two together need more than the machine's 47 GB
# (top: 38 GB in its stubborn-tile passes; ECO lane: 15 GB). Each target
# writes its log in build/release/ and one line here.
RELEASE_LANE_CHECKS = signoff-lane xreset eco-xreset
RELEASE_ECO_LANE_CHECKS = eco-lane-signoff eco-lane-count eco-lane-scan
RELEASE_TOP_CHECKS = signoff-top top-check scan-shift flat-timing targets slvt-final handoff
RELEASE_ECO_CHECKS = eco-top-signoff eco-top-scan eco-flat-timing eco-targets eco-slvt handoff-eco
RELEASE_CHECKS = $(RELEASE_LANE_CHECKS) $(RELEASE_ECO_LANE_CHECKS) $(RELEASE_TOP_CHECKS) $(RELEASE_ECO_CHECKS)
RELEASE_LOGS = build/release

release_chain = for target in $(1); do \
	  echo "release: $$target started at $$(date -u +%H:%M)"; \
	  if $(MAKE) $$target > $(RELEASE_LOGS)/$$target.log 2>&1; then \
	    echo "release: $$target passed at $$(date -u +%H:%M)"; \
	  else \
	    echo "release: $$target FAILED at $$(date -u +%H:%M), see $(RELEASE_LOGS)/$$target.log"; \
	    echo $$target >> $(RELEASE_LOGS)/failed; \
	  fi; \
	done

signoff:
	rm -rf $(RELEASE_LOGS)
	mkdir -p $(RELEASE_LOGS)
	touch $(RELEASE_LOGS)/failed
	$(call release_chain,lane-result lane-views)
	( $(call release_chain,$(RELEASE_LANE_CHECKS)); \
	  until [ -s $(TOP_RESULTS)/5_route.odb ] || [ -e $(RELEASE_LOGS)/top-result.done ]; do sleep 60; done; \
	  $(call release_chain,$(RELEASE_ECO_LANE_CHECKS)) ) & lane_chain=$$!; \
	$(call release_chain,top-result); \
	touch $(RELEASE_LOGS)/top-result.done; \
	wait $$lane_chain; \
	( $(call release_chain,$(RELEASE_TOP_CHECKS)) ) & top_chain=$$!; \
	$(call release_chain,$(RELEASE_ECO_CHECKS)); \
	wait $$top_chain
	failed="$$(tr '\n' ' ' < $(RELEASE_LOGS)/failed)"; \
	echo "release: failed: $${failed:-none}"; \
	test -z "$$failed"

# ---------------------------------------------------------------------------
# Hand-off views of both levels

# Views of the routed top, one session a corner, as for the lane
TOP_VIEWS = $(TOP_FINAL_WORK)/views

.PHONY: top-views
top-views: $(TOP_VIEWS)/kpd_top_slow.lib $(TOP_VIEWS)/kpd_top_fast.lib $(TOP_VIEWS)/kpd_top_typical.lib

$(TOP_VIEWS)/kpd_top_%.lib: $(TOP_FINAL)/6_final.odb $(LANE_VIEWS)/kpd_lane_%.lib flow/lib/views.tcl
	mkdir -p $(TOP_VIEWS)
	$(TOP_VIEW_FLAGS) KPD_VIEW_CORNER=$* KPD_VIEW_ODB=$< KPD_VIEW_DIR=$(TOP_VIEWS) KPD_VIEW_TREE=1 KPD_VIEW_SPEF=$(TOP_FINAL)/6_final.spef \
	  KPD_SDC=$(CURDIR)/constraints/kpd_top.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  KPD_VIEW_LIBS="$$($(ORFS_TOP) $(addprefix print-,$(VIEW_LIBS_$*)) | sed 's/^[A-Z_]*: //') $(LANE_VIEWS)/kpd_lane_$*.lib" \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/lib/views.tcl

$(TOP_VIEWS)/kpd_top.lef: $(TOP_VIEWS)/kpd_top_slow.lib

# Constraints by mode
# The project's SDCs take their mode from SIGNOFF_MODE and place the port
# delays through the sign-off tool's helper, so they cannot be read without
# that tool. Each mode is written flat from the final layout at the slow
# corner, with the port delays counted from the register that the helper
# chose there, and read back against the hand-off netlist in a fresh
# session. A file that fails the read-back is removed.
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff-work
HANDOFF_MODES = func shift

# $(1) flow command of the level, $(2) design, $(3) final results, $(4) SDC,
# $(5) netlists of the read-back
define HANDOFF_SDC
mkdir -p $(@D) $(HANDOFF_WORK)/$(notdir $(@D))/$*
libraries="$$($(1) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
KPD_SDC_LIBS="$$libraries" KPD_SDC_LIB_COPY=$(abspath $(HANDOFF_WORK)/$(notdir $(@D))/$*/liberty) \
  KPD_SDC_ODB=$(3)/6_final.odb KPD_SDC_SPEF=$(3)/6_final.spef KPD_SDC_MODE=$* KPD_SDC=$(CURDIR)/$(4) KPD_SDC_OUT=$@ \
  openroad -no_init -exit -threads 1 flow/handoff/write_sdc.tcl; \
KPD_SDC_LIBS="$$libraries" KPD_SDC_DESIGN=$(2) KPD_SDC_MODE=$* KPD_SDC_FILE=$@ KPD_SDC_NETLISTS="$(5)" \
  KPD_SDC_READBACK=$(HANDOFF_WORK)/$(notdir $(@D))/$*/readback.sdc \
  sta -no_splash -exit flow/handoff/check_sdc.tcl || { rm -f $@; exit 1; }
endef

$(HANDOFF)/lane/kpd_lane_%.sdc: $(LANE_FINAL)/6_final.odb constraints/kpd_lane.sdc flow/handoff/write_sdc.tcl flow/handoff/check_sdc.tcl
	$(call HANDOFF_SDC,$(ORFS_LANE),kpd_lane,$(LANE_FINAL),constraints/kpd_lane.sdc,$(LANE_FINAL)/6_final.v)

$(HANDOFF)/top/kpd_top_%.sdc: $(TOP_FINAL)/6_final.odb $(LANE_VIEWS)/kpd_lane_slow.lib constraints/kpd_top.sdc \
    flow/handoff/write_sdc.tcl flow/handoff/check_sdc.tcl
	$(call HANDOFF_SDC,$(ORFS_TOP),kpd_top,$(TOP_FINAL),constraints/kpd_top.sdc,$(TOP_FINAL)/6_final.v)

# Copy one level's layout, netlist, parasitics and views
# $(1) final results, $(2) views, $(3) design, $(4) hand-off folder
define HANDOFF_COPY
mkdir -p $(4)
cp $(1)/6_final.odb $(4)/$(3).odb
cp $(1)/6_final.gds $(4)/$(3).gds
cp $(1)/6_final.v $(4)/$(3).v
cp $(1)/6_final.spef $(4)/$(3).spef
cp $(2)/$(3).lef $(2)/$(3)_slow.lib $(2)/$(3)_typical.lib $(2)/$(3)_fast.lib $(4)/
ls -l $(4)
endef

HANDOFF_LANE_FILES = $(LANE_FINAL)/6_final.odb $(LANE_FINAL)/6_final.gds $(LANE_VIEWS)/kpd_lane.lef \
  $(foreach corner,slow typical fast,$(LANE_VIEWS)/kpd_lane_$(corner).lib) $(HANDOFF_MODES:%=$(HANDOFF)/lane/kpd_lane_%.sdc)
HANDOFF_TOP_FILES = $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.gds $(TOP_VIEWS)/kpd_top.lef \
  $(foreach corner,slow typical fast,$(TOP_VIEWS)/kpd_top_$(corner).lib) $(HANDOFF_MODES:%=$(HANDOFF)/top/kpd_top_%.sdc)

.PHONY: handoff
handoff: $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES)
	$(call HANDOFF_COPY,$(LANE_FINAL),$(LANE_VIEWS),kpd_lane,$(HANDOFF)/lane)
	$(call HANDOFF_COPY,$(TOP_FINAL),$(TOP_VIEWS),kpd_top,$(HANDOFF)/top)

# Show that the read-back fails on a written file with a renamed port and
# without its case analysis
.PHONY: handoff-sdc-fails
handoff-sdc-fails: $(HANDOFF)/lane/kpd_lane_func.sdc
	mkdir -p $(HANDOFF_WORK)/bad
	sed -e 's/get_ports {pix_sof}]$$/get_ports {pix_start}]/' -e '/set_case_analysis 0 \[get_ports {scan_en}\]/d' $< > $(HANDOFF_WORK)/bad/kpd_lane_func.sdc
	if KPD_SDC_LIBS="$$($(ORFS_LANE) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')" KPD_SDC_DESIGN=kpd_lane KPD_SDC_MODE=func \
	    KPD_SDC_FILE=$(HANDOFF_WORK)/bad/kpd_lane_func.sdc KPD_SDC_NETLISTS=$(LANE_FINAL)/6_final.v \
	    KPD_SDC_READBACK=$(HANDOFF_WORK)/bad/readback.sdc sta -no_splash -exit flow/handoff/check_sdc.tcl; then \
	  echo "check_sdc passed a damaged file"; exit 1; fi
	echo "check_sdc failed on the damaged file, as it must"

# ---------------------------------------------------------------------------
# Closure ECO stages on the routed databases

include flow/lane/closure.mk
include flow/top/closure.mk

# ---------------------------------------------------------------------------
# Arc-length ECO: the function patch on a copy of the tree

include eco/eco.mk
