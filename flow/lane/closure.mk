# Lane closure ECO

# The stage edits the routed lane in a work folder of its own, whose results
# keep the flow's layout, and then runs the flow's final report and GDS there.
LANE_CLOSURE_WORK ?= $(CURDIR)/build/lane-closure
LANE_CLOSURE_RESULTS = $(LANE_CLOSURE_WORK)/results/asap7/kpd_lane/base
ORFS_LANE_CLOSURE = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_CLOSURE_WORK)

.PHONY: lane-closure
lane-closure: $(LANE_CLOSURE_RESULTS)/6_final.gds

# Edit, legalize and reroute
$(LANE_CLOSURE_RESULTS)/6_1_fill.odb: $(LANE_RESULTS)/6_final.odb flow/lane/closure.tcl
	mkdir -p $(LANE_CLOSURE_RESULTS)
	cp $(LANE_WORK)/outline.mk $(LANE_CLOSURE_WORK)/outline.mk
	$(ORFS_LANE_CLOSURE) $(LANE_ROUTE_FLAGS) KPD_CLOSURE_ODB=$< KPD_CLOSURE_SPEF=$(LANE_RESULTS)/6_final.spef \
	  RUN_SCRIPT=$(CURDIR)/flow/lane/closure.tcl RUN_LOG_NAME_STEM=6_0_closure run
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_CLOSURE_RESULTS)/6_1_fill.sdc
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_CLOSURE_RESULTS)/6_final.sdc
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_CLOSURE_RESULTS)/1_2_yosys.v

# Extract, report and stream out
$(LANE_CLOSURE_RESULTS)/6_final.odb: $(LANE_CLOSURE_RESULTS)/6_1_fill.odb
	$(ORFS_LANE_CLOSURE) $(LANE_ROUTE_FLAGS) do-6_report

$(LANE_CLOSURE_RESULTS)/6_final.gds: $(LANE_CLOSURE_RESULTS)/6_final.odb
	$(ORFS_LANE_CLOSURE) $(LANE_ROUTE_FLAGS) do-gds
