# Arc-length ECO

ECO_TREE = build/eco/tree
ECO_PATHS = rtl model tb tests doc designs design.json signoff constraints

.PHONY: eco-tree eco-bench eco-mutants

# Copy the committed tree and apply the function patch
# patch runs without fuzz, so a hunk whose context has moved fails the target.
eco-tree:
	rm -rf $(ECO_TREE) $(ECO_TREE).tar
	mkdir -p $(ECO_TREE)
	git archive -o $(ECO_TREE).tar HEAD $(ECO_PATHS)
	tar -xf $(ECO_TREE).tar -C $(ECO_TREE)
	patch -p1 -d $(ECO_TREE) --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/arc12.patch

# Run the lane and top benches on the copy
eco-bench: eco-tree
	signoff run signoff/lane-eco.toml --only lock,design,bench,coverage --out build/signoff/eco-lane-bench
	signoff run signoff/top-eco.toml --only lock,design,bench,coverage --out build/signoff/eco-top-bench

# Draw mutants on the copy
eco-mutants: eco-tree
	signoff run signoff/lane-eco.toml --only mutants --out build/signoff/eco-lane-mutants
	signoff run signoff/top-eco.toml --only mutants --out build/signoff/eco-top-mutants

# ---------------------------------------------------------------------------
# Lane layout ECO

# The start is the routed lane of a work folder. The stage writes its own
# folder, whose results keep the flow's layout, and runs the flow's final
# report and GDS there.
ECO_LANE_START ?= $(CURDIR)/build/lane
ECO_LANE_START_RESULTS = $(ECO_LANE_START)/results/asap7/kpd_lane/base
ECO_LANE_WORK ?= $(CURDIR)/build/eco-lane
ECO_LANE_RESULTS = $(ECO_LANE_WORK)/results/asap7/kpd_lane/base
ECO_LANE_CORES ?= 3
ECO_LANE_RTL = $(call KPD_RTL,eco/lane.json)
ORFS_ECO_LANE = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(ECO_LANE_WORK) NUM_CORES=$(ECO_LANE_CORES)

.PHONY: eco-lane-synth
eco-lane-synth: $(ECO_LANE_RESULTS)/1_2_yosys.v

# Synthesize the patched lane as the lane flow does
$(ECO_LANE_RESULTS)/1_2_yosys.v: eco/arc12.patch $(LANE_RTL) $(LANE_CONFIG) flow/common.mk flow/lane/synth.tcl constraints/kpd_lane.sdc
	$(MAKE) eco-tree
	mkdir -p $(ECO_LANE_RESULTS)
	$(ORFS_ECO_LANE) KPD_LANE_RTL="$(ECO_LANE_RTL)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys

# Flatten both synthesized netlists for the comparison
ECO_LANE_PATCH = $(ECO_LANE_WORK)/patch
ECO_LANE_LIBERTY = $(foreach kind,AO OA SIMPLE INVBUF SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_RVT_SS_nldm_*.lib*))
ECO_LANE_MACRO_LIBERTY = $(foreach m,fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

$(ECO_LANE_PATCH)/start.json: $(ECO_LANE_START_RESULTS)/1_2_yosys.v
$(ECO_LANE_PATCH)/patched.json: $(ECO_LANE_RESULTS)/1_2_yosys.v
$(ECO_LANE_PATCH)/start.json $(ECO_LANE_PATCH)/patched.json:
	mkdir -p $(ECO_LANE_PATCH)
	yosys -q -l $(@:.json=.log) -p "read_liberty -lib $(ECO_LANE_LIBERTY) $(ECO_LANE_MACRO_LIBERTY); \
	  read_verilog $<; hierarchy -check -top kpd_lane; setattr -mod -unset keep_hierarchy *; \
	  flatten -noscopeinfo -separator /; write_json $@"

# Find the changed cones
$(ECO_LANE_PATCH)/patch.tcl: $(ECO_LANE_PATCH)/start.json $(ECO_LANE_PATCH)/patched.json $(ECO_LANE_START_RESULTS)/6_final.def flow/lane/eco_cones.py
	python3 flow/lane/eco_cones.py --start $(ECO_LANE_PATCH)/start.json --patched $(ECO_LANE_PATCH)/patched.json \
	  --def $(ECO_LANE_START_RESULTS)/6_final.def --liberty $(ECO_LANE_LIBERTY) --out $@ | tee $(ECO_LANE_PATCH)/cones.log

.PHONY: eco-lane eco-lane-patch eco-lane-final
eco-lane-patch: $(ECO_LANE_PATCH)/patch.tcl
eco-lane-final: $(ECO_LANE_RESULTS)/6_final.odb
eco-lane: $(ECO_LANE_RESULTS)/6_final.gds

# Edit, legalize, repair and reroute a copy of the start
$(ECO_LANE_RESULTS)/6_1_fill.odb: $(ECO_LANE_PATCH)/patch.tcl $(ECO_LANE_START_RESULTS)/6_final.odb flow/lane/eco.tcl
	mkdir -p $(ECO_LANE_RESULTS) $(ECO_LANE_WORK)/start
	rm -f $@
	cp $(ECO_LANE_START_RESULTS)/6_final.odb $(ECO_LANE_START_RESULTS)/6_final.spef $(ECO_LANE_START_RESULTS)/6_final.def $(ECO_LANE_WORK)/start/
	cp $(ECO_LANE_START)/outline.mk $(ECO_LANE_WORK)/outline.mk
	$(ORFS_ECO_LANE) $(LANE_ROUTE_FLAGS) KPD_ECO_START=$(ECO_LANE_WORK)/start/6_final.odb \
	  KPD_ECO_SPEF=$(ECO_LANE_WORK)/start/6_final.spef KPD_ECO_PATCH=$(ECO_LANE_PATCH)/patch.tcl \
	  RUN_SCRIPT=$(CURDIR)/flow/lane/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $@
	cp $(ECO_LANE_START_RESULTS)/6_final.sdc $(ECO_LANE_RESULTS)/6_1_fill.sdc
	cp $(ECO_LANE_START_RESULTS)/6_final.sdc $(ECO_LANE_RESULTS)/6_final.sdc

# Extract, report and stream out as the lane flow does
$(ECO_LANE_RESULTS)/6_final.odb: $(ECO_LANE_RESULTS)/6_1_fill.odb
	$(ORFS_ECO_LANE) $(LANE_ROUTE_FLAGS) do-6_report

$(ECO_LANE_RESULTS)/6_final.gds: $(ECO_LANE_RESULTS)/6_final.odb
	$(ORFS_ECO_LANE) $(LANE_ROUTE_FLAGS) do-gds
