# Top closure ECO

# The rounds run on eight threads, as for the records, since the router
# repeats exactly only at a fixed thread count.
TOP_CLOSURE_CORES = 8

# Each round repairs the routed top in a work folder of its own, whose
# results keep the flow's layout, and then runs the flow's final report and
# GDS there. Round 1 takes the flow's route (cut at nine passes), round 2 the
# result of round 1, and so on.
#   $(1) round, $(2) work folder, $(3) input work folder, $(4) input route's
#   marker report, $(5) further settings for closure.tcl
define TOP_CLOSURE_ROUND
TOP_CLOSURE$(1)_WORK ?= $(2)
TOP_CLOSURE$(1)_RESULTS = $$(TOP_CLOSURE$(1)_WORK)/results/asap7/kpd_top/base
ORFS_TOP_CLOSURE$(1) = $$(ORFS) DESIGN_CONFIG=$$(TOP_CONFIG) WORK_HOME=$$(TOP_CLOSURE$(1)_WORK) KPD_LANE_VIEWS=$$(LANE_VIEWS) NUM_CORES=$$(TOP_CLOSURE_CORES)

.PHONY: top-closure$(1)
top-closure$(1): $$(TOP_CLOSURE$(1)_RESULTS)/6_final.gds

# Repair, legalize and reroute
$$(TOP_CLOSURE$(1)_RESULTS)/6_1_fill.odb: $(3)/results/asap7/kpd_top/base/6_final.odb flow/top/closure.tcl flow/top/grid_rebuild.tcl flow/top/pdn.tcl
	mkdir -p $$(TOP_CLOSURE$(1)_RESULTS)
	cp $(3)/outline.mk $$(TOP_CLOSURE$(1)_WORK)/outline.mk
	cp $(3)/results/asap7/kpd_top/base/1_2_yosys.v $(3)/results/asap7/kpd_top/base/1_2_yosys.sdc $$(TOP_CLOSURE$(1)_RESULTS)/
	KPD_GRID_IN=$$< KPD_GRID_OUT=$$(TOP_CLOSURE$(1)_RESULTS)/6_0_grid.odb PDN_TCL=$$(CURDIR)/flow/top/pdn.tcl \
	  openroad -no_init -exit -threads 1 flow/top/grid_rebuild.tcl
	$$(ORFS_TOP_CLOSURE$(1)) $$(TOP_ROUTE_FLAGS) KPD_CLOSURE_ODB=$$(TOP_CLOSURE$(1)_RESULTS)/6_0_grid.odb \
	  KPD_CLOSURE_SPEF=$(3)/results/asap7/kpd_top/base/6_final.spef KPD_CLOSURE_DRC=$(4) $(5) \
	  RUN_SCRIPT=$$(CURDIR)/flow/top/closure.tcl RUN_LOG_NAME_STEM=6_0_closure run
	cp $(3)/results/asap7/kpd_top/base/6_final.sdc $$(TOP_CLOSURE$(1)_RESULTS)/6_1_fill.sdc
	cp $(3)/results/asap7/kpd_top/base/6_final.sdc $$(TOP_CLOSURE$(1)_RESULTS)/6_final.sdc

# Extract, report and stream out with the lane GDS
$$(TOP_CLOSURE$(1)_RESULTS)/6_final.odb: $$(TOP_CLOSURE$(1)_RESULTS)/6_1_fill.odb
	$$(ORFS_TOP_CLOSURE$(1)) $$(TOP_ROUTE_FLAGS) do-6_report

$$(TOP_CLOSURE$(1)_RESULTS)/6_final.gds: $$(TOP_CLOSURE$(1)_RESULTS)/6_final.odb $$(LANE_FINAL)/6_final.gds
	$$(ORFS_TOP_CLOSURE$(1)) $$(TOP_ROUTE_FLAGS) KPD_LANE_GDS=$$(LANE_FINAL)/6_final.gds do-gds
endef

# Round 1: hold and slew repair on the flow's route (top-14c). Its router is
# capped at 24 passes.
$(eval $(call TOP_CLOSURE_ROUND,,$(CURDIR)/build/top-closure,$(TOP_WORK),,KPD_CLOSURE_ROUND=1 KPD_CLOSURE_DROUTE_ITER=24))

# Round 2: the nets that round 1 sent round the margins, the nets of its
# last router markers, and a port register moved to an earlier leaf (see
# closure.tcl). The global route's layer adjustment is 0 for this round, so
# that rerouted nets stay in the band.
$(eval $(call TOP_CLOSURE_ROUND,2,$(CURDIR)/build/top-closure2,$(TOP_CLOSURE_WORK),$(TOP_CLOSURE_WORK)/reports/asap7/kpd_top/base/6_0_closure_drc.rpt,KPD_CLOSURE_ROUND=2 KPD_CLOSURE_DROUTE_ITER=32 KPD_CLOSURE_GRT_ADJUST=0 KPD_CLOSURE_NEIGHBOURS=10))

# Round 3: timing repair on the extracted round 2, whose reroute of 8,202
# nets left -5.7 ps of setup, -2.2 ps of hold and three slews just over the
# limit, and a reroute of the nets of its last router marker, whose guides
# are kept. Its router is capped at 12 passes: the first run stayed at 7
# markers from the 7th pass to the 12th, at two grid stacks (see below).
$(eval $(call TOP_CLOSURE_ROUND,3,$(CURDIR)/build/top-closure3,$(TOP_CLOSURE2_WORK),$(TOP_CLOSURE2_WORK)/reports/asap7/kpd_top/base/6_0_closure_drc.rpt,KPD_CLOSURE_ROUND=3 KPD_CLOSURE_DROUTE_ITER=12 KPD_CLOSURE_GRT_ADJUST=0 KPD_CLOSURE_RENEW=0))

# A fourth round (top-14f) moved the cells under the two stacks out from
# under them (KPD_CLOSURE_STACK_CLEAR) and renewed the marked nets with
# their neighbours; its shorts moved along the same stack columns (82
# markers after six passes, against 42 in round 3), and it was stopped. It
# is not part of the chain.
