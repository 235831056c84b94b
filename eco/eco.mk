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

# The start is the routed lane of a work folder, copied once into the ECO's
# own folder; remove $(ECO_LANE_WORK)/start to take a new one. No rule here
# names the start's files as prerequisites, because with the default start
# the lane flow's own rules would then rebuild the signed-off lane. The ECO
# scripts stay out of flow/lane/*.tcl for the same reason, since every file
# there is a prerequisite of the lane's floorplan.
ECO_LANE_START ?= $(CURDIR)/build/lane
ECO_LANE_START_RESULTS = $(ECO_LANE_START)/results/asap7/kpd_lane/base
ECO_LANE_WORK ?= $(CURDIR)/build/eco-lane
ECO_LANE_RESULTS = $(ECO_LANE_WORK)/results/asap7/kpd_lane/base
ECO_LANE_COPY = $(ECO_LANE_WORK)/start
ECO_LANE_CORES ?= 3
ECO_LANE_RTL = $(call KPD_RTL,eco/lane.json)
ORFS_ECO_LANE = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(ECO_LANE_WORK) NUM_CORES=$(ECO_LANE_CORES)
ECO_LANE_SCRIPTS = flow/lane/eco

.PHONY: eco-lane-synth eco-lane-start
eco-lane-synth: $(ECO_LANE_RESULTS)/1_2_yosys.v
eco-lane-start: $(ECO_LANE_COPY)/6_final.odb

# Copy the finished start
# The GDS is the flow's last step, so its presence marks a finished lane.
$(ECO_LANE_COPY)/6_final.odb:
	for file in 1_2_yosys.v 6_final.odb 6_final.def 6_final.spef 6_final.sdc 6_final.gds; do \
	  test -s $(ECO_LANE_START_RESULTS)/$$file || { echo "start lacks $$file"; exit 1; }; \
	done
	mkdir -p $(ECO_LANE_COPY)
	rm -f $(ECO_LANE_STOPS)
	cp $(ECO_LANE_START)/outline.mk $(addprefix $(ECO_LANE_START_RESULTS)/,1_2_yosys.v 6_final.def 6_final.spef 6_final.sdc) $(ECO_LANE_COPY)/
	cp $(ECO_LANE_START_RESULTS)/6_final.odb $@

# Synthesize the patched lane as the lane flow does
$(ECO_LANE_RESULTS)/1_2_yosys.v: eco/arc12.patch $(LANE_RTL) $(LANE_CONFIG) flow/common.mk flow/lane/synth.tcl constraints/kpd_lane.sdc
	$(MAKE) eco-tree
	mkdir -p $(ECO_LANE_RESULTS)
	$(ORFS_ECO_LANE) KPD_LANE_RTL="$(ECO_LANE_RTL)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys

# Flatten both synthesized netlists for the comparison
ECO_LANE_PATCH = $(ECO_LANE_WORK)/patch
ECO_LANE_LIBERTY = $(foreach kind,AO OA SIMPLE INVBUF SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_RVT_SS_nldm_*.lib*))
ECO_LANE_MACRO_LIBERTY = $(foreach m,fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

$(ECO_LANE_PATCH)/start.json: $(ECO_LANE_COPY)/6_final.odb
$(ECO_LANE_PATCH)/patched.json: $(ECO_LANE_RESULTS)/1_2_yosys.v
$(ECO_LANE_PATCH)/start.json $(ECO_LANE_PATCH)/patched.json:
	mkdir -p $(ECO_LANE_PATCH)
	yosys -q -l $(@:.json=.log) -p "read_liberty -lib $(ECO_LANE_LIBERTY) $(ECO_LANE_MACRO_LIBERTY); \
	  read_verilog $(if $(filter %start.json,$@),$(ECO_LANE_COPY)/1_2_yosys.v,$<); hierarchy -check -top kpd_lane; \
	  setattr -mod -unset keep_hierarchy *; flatten -noscopeinfo -separator /; write_json $@"

# Find the changed cones
$(ECO_LANE_PATCH)/patch.tcl: $(ECO_LANE_PATCH)/start.json $(ECO_LANE_PATCH)/patched.json $(ECO_LANE_SCRIPTS)/cones.py
	python3 $(ECO_LANE_SCRIPTS)/cones.py --start $(ECO_LANE_PATCH)/start.json --patched $(ECO_LANE_PATCH)/patched.json \
	  --def $(ECO_LANE_COPY)/6_final.def --liberty $(ECO_LANE_LIBERTY) --out $@ | tee $(ECO_LANE_PATCH)/cones.log

.PHONY: eco-lane eco-lane-patch eco-lane-final
eco-lane-patch: $(ECO_LANE_PATCH)/patch.tcl
eco-lane-final: $(ECO_LANE_RESULTS)/6_final.odb
eco-lane: $(ECO_LANE_RESULTS)/6_final.gds

# Edit, legalize, repair and reroute a copy of the start
# A run that the router stops on a pin without access (DRT-1231) is made
# again, with that pin's net routed afresh.
ECO_LANE_STOPS = $(ECO_LANE_WORK)/route_stops.txt

$(ECO_LANE_RESULTS)/6_1_fill.odb: $(ECO_LANE_PATCH)/patch.tcl $(ECO_LANE_SCRIPTS)/eco.tcl
	mkdir -p $(ECO_LANE_RESULTS)
	rm -f $@
	cp $(ECO_LANE_COPY)/outline.mk $(ECO_LANE_WORK)/outline.mk
	for attempt in 1 2 3; do \
	  $(ORFS_ECO_LANE) $(LANE_ROUTE_FLAGS) KPD_ECO_START=$(ECO_LANE_COPY)/6_final.odb \
	    KPD_ECO_SPEF=$(ECO_LANE_COPY)/6_final.spef KPD_ECO_PATCH=$(ECO_LANE_PATCH)/patch.tcl \
	    KPD_ECO_STOPS=$(ECO_LANE_STOPS) RUN_SCRIPT=$(CURDIR)/$(ECO_LANE_SCRIPTS)/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_$$attempt run && break; \
	  grep -q DRT-1231 $(ECO_LANE_WORK)/logs/asap7/kpd_lane/base/6_0_eco_$$attempt.log || exit 1; \
	done
	test -s $@
	cp $(ECO_LANE_COPY)/6_final.sdc $(ECO_LANE_RESULTS)/6_1_fill.sdc
	cp $(ECO_LANE_COPY)/6_final.sdc $(ECO_LANE_RESULTS)/6_final.sdc

# Extract, report and stream out as the lane flow does
$(ECO_LANE_RESULTS)/6_final.odb: $(ECO_LANE_RESULTS)/6_1_fill.odb
	$(ORFS_ECO_LANE) $(LANE_ROUTE_FLAGS) do-6_report

$(ECO_LANE_RESULTS)/6_final.gds: $(ECO_LANE_RESULTS)/6_final.odb
	$(ORFS_ECO_LANE) $(LANE_ROUTE_FLAGS) do-gds

# Count the changed instances against 3% of the start's
.PHONY: eco-lane-count eco-lane-count-fails
eco-lane-count: $(ECO_LANE_RESULTS)/6_final.odb
	python3 scripts/eco_count.py $(ECO_LANE_COPY)/6_final.def $(ECO_LANE_RESULTS)/6_final.def

# Show that the count fails on a tight limit and on a truncated DEF
eco-lane-count-fails: $(ECO_LANE_RESULTS)/6_final.odb
	if python3 scripts/eco_count.py $(ECO_LANE_COPY)/6_final.def $(ECO_LANE_RESULTS)/6_final.def --limit-percent 0.01; then \
	  echo "eco_count passed a limit of 0.01%"; exit 1; fi
	head -c 2000000 $(ECO_LANE_RESULTS)/6_final.def > $(ECO_LANE_WORK)/truncated.def
	if python3 scripts/eco_count.py $(ECO_LANE_COPY)/6_final.def $(ECO_LANE_WORK)/truncated.def; then \
	  echo "eco_count passed a truncated DEF"; exit 1; fi
	echo "eco_count failed on both bad inputs, as it must"

# Sign-off of the ECO lane, and the scan shift through its chains
.PHONY: eco-lane-signoff eco-lane-scan
eco-lane-signoff: $(ECO_LANE_RESULTS)/6_final.gds
	signoff run signoff/lane-eco.toml -j $(ECO_LANE_CORES) -D work=$(ECO_LANE_WORK) -D start=$(ECO_LANE_START) --out build/signoff/lane-eco

eco-lane-scan: $(ECO_LANE_RESULTS)/6_final.odb
	SCAN_WORK=$(ECO_LANE_WORK)/scan scripts/scan_shift.sh lane $(ECO_LANE_RESULTS)/6_final.v

# ---------------------------------------------------------------------------
# ECO lane views and the top on them

# Abstract views of the ECO lane, one session a corner, as for the lane
ECO_LANE_VIEWS = $(ECO_LANE_WORK)/views

.PHONY: eco-lane-views
eco-lane-views: $(ECO_LANE_VIEWS)/kpd_lane_slow.lib $(ECO_LANE_VIEWS)/kpd_lane_fast.lib $(ECO_LANE_VIEWS)/kpd_lane_typical.lib

$(ECO_LANE_VIEWS)/kpd_lane_%.lib: $(ECO_LANE_RESULTS)/6_final.odb flow/lib/views.tcl
	mkdir -p $(ECO_LANE_VIEWS)
	$(LANE_VIEW_FLAGS) KPD_VIEW_CORNER=$* KPD_VIEW_ODB=$< KPD_VIEW_DIR=$(ECO_LANE_VIEWS) KPD_VIEW_TREE=1 KPD_VIEW_SPEF=$(ECO_LANE_RESULTS)/6_final.spef \
	  KPD_SDC=$(CURDIR)/constraints/kpd_lane.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  KPD_VIEW_LIBS="$$($(ORFS_ECO_LANE) $(addprefix print-,$(VIEW_LIBS_$*)) | sed 's/^[A-Z_]*: //')" \
	  openroad -no_init -exit -threads $(ECO_LANE_CORES) flow/lib/views.tcl

$(ECO_LANE_VIEWS)/kpd_lane.lef: $(ECO_LANE_VIEWS)/kpd_lane_slow.lib

# The top's ECO stage starts from a finished top, by default the repaired
# one, copied into the stage's own folder. As for the lane, no rule here
# names the start's files, so make never rebuilds the top for this stage;
# but the copy is compared with the start at every make and taken again
# when its content differs, so that a new top is never left behind (the
# release run's fifth attempt signed off a copy of the fourth attempt's
# top). Both folders are made absolute, because the flow's make runs in its
# own folder.
ECO_TOP_START ?= $(TOP_FINAL_WORK)
ECO_TOP_WORK ?= $(CURDIR)/build/eco-top
override ECO_TOP_START := $(abspath $(ECO_TOP_START))
override ECO_TOP_WORK := $(abspath $(ECO_TOP_WORK))
ECO_TOP_START_RESULTS = $(ECO_TOP_START)/results/asap7/kpd_top/base
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/kpd_top/base
ECO_TOP_COPY = $(ECO_TOP_WORK)/start
ECO_TOP_CORES ?= 4
ECO_LANE_GDS = $(ECO_LANE_RESULTS)/6_final.gds
ORFS_ECO_TOP = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_TOP_WORK) NUM_CORES=$(ECO_TOP_CORES) \
  KPD_LANE_VIEWS=$(ECO_LANE_VIEWS) KPD_LANE_GDS=$(ECO_LANE_GDS)

.PHONY: eco-top-start eco-top-final eco-top
eco-top-start: $(ECO_TOP_COPY)/6_final.odb
eco-top-final: $(ECO_TOP_RESULTS)/6_final.odb
eco-top: $(ECO_TOP_RESULTS)/6_final.gds

# Copy the finished start when the copy differs from it
.PHONY: eco-top-start-check
eco-top-start-check: ;
$(ECO_TOP_COPY)/6_final.odb: eco-top-start-check
	for file in 1_2_yosys.v 1_2_yosys.sdc 6_final.odb 6_final.def 6_final.spef 6_final.sdc 6_final.gds; do \
	  test -s $(ECO_TOP_START_RESULTS)/$$file || { echo "start lacks $$file"; exit 1; }; \
	done
	mkdir -p $(ECO_TOP_COPY)
	if ! cmp -s $(ECO_TOP_START_RESULTS)/6_final.odb $@; then \
	  cp $(ECO_TOP_START)/outline.mk $(addprefix $(ECO_TOP_START_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 6_final.spef 6_final.sdc) $(ECO_TOP_COPY)/ && \
	  cp $(ECO_TOP_START_RESULTS)/6_final.odb $@ && echo "eco-top: start copied from $(ECO_TOP_START)"; \
	fi

# Time the start on the ECO lane's views, and repair only what fails
$(ECO_TOP_RESULTS)/6_1_fill.odb: $(ECO_TOP_COPY)/6_final.odb $(ECO_LANE_VIEWS)/kpd_lane.lef \
    $(ECO_LANE_VIEWS)/kpd_lane_slow.lib $(ECO_LANE_VIEWS)/kpd_lane_fast.lib flow/top/eco/eco_top.tcl flow/top/eco/repair.tcl flow/top/vt_swap.tcl flow/top/eco/legalize.tcl \
    flow/lib/route_stops.tcl
	mkdir -p $(ECO_TOP_RESULTS)
	rm -f $@ $(ECO_TOP_WORK)/route_stops.txt
	cp $(ECO_TOP_COPY)/outline.mk $(ECO_TOP_WORK)/outline.mk
	cp $(ECO_TOP_COPY)/1_2_yosys.v $(ECO_TOP_COPY)/1_2_yosys.sdc $(ECO_TOP_RESULTS)/
	for attempt in 1 2 3; do \
	  $(ORFS_ECO_TOP) $(TOP_ROUTE_FLAGS) KPD_ECO_TOP_START=$< KPD_ECO_TOP_SPEF=$(ECO_TOP_COPY)/6_final.spef \
	    KPD_ROUTE_STOPS=$(ECO_TOP_WORK)/route_stops.txt RUN_SCRIPT=$(CURDIR)/flow/top/eco/eco_top.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_top_$$attempt run && break; \
	  grep -q DRT-1231 $(ECO_TOP_WORK)/logs/asap7/kpd_top/base/6_0_eco_top_$$attempt.log || exit 1; \
	done
	test -s $@
	cp $(ECO_TOP_COPY)/6_final.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	cp $(ECO_TOP_COPY)/6_final.sdc $(ECO_TOP_RESULTS)/6_final.sdc

# Extract, report and stream out with the ECO lane's GDS
$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_TOP_RESULTS)/6_1_fill.odb
	$(ORFS_ECO_TOP) $(TOP_ROUTE_FLAGS) do-6_report

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_LANE_GDS)
	$(ORFS_ECO_TOP) $(TOP_ROUTE_FLAGS) do-gds

# Sign-off of the top on the ECO lane
.PHONY: eco-top-signoff
# The sign-off reads the ECO lane's three Liberty views, the typical one
# for power and drop; the top's ECO stage needs only the slow and fast ones
eco-top-signoff: $(ECO_TOP_RESULTS)/6_final.gds eco-lane-views
	signoff run signoff/top-eco.toml -j $(ECO_TOP_CORES) -D work=$(ECO_TOP_WORK) -D start=$(ECO_TOP_START) \
	  -D lane=$(ECO_LANE_WORK) -D lane_signoff=build/signoff/lane-eco --out build/signoff/top-eco

# Views of the top on the ECO lane, one session a corner, as for the top
ECO_TOP_VIEWS = $(ECO_TOP_WORK)/views

.PHONY: eco-top-views
eco-top-views: $(ECO_TOP_VIEWS)/kpd_top_slow.lib $(ECO_TOP_VIEWS)/kpd_top_fast.lib $(ECO_TOP_VIEWS)/kpd_top_typical.lib

$(ECO_TOP_VIEWS)/kpd_top_%.lib: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_LANE_VIEWS)/kpd_lane_%.lib flow/lib/views.tcl
	mkdir -p $(ECO_TOP_VIEWS)
	$(TOP_VIEW_FLAGS) KPD_VIEW_CORNER=$* KPD_VIEW_ODB=$< KPD_VIEW_DIR=$(ECO_TOP_VIEWS) KPD_VIEW_TREE=1 KPD_VIEW_SPEF=$(ECO_TOP_RESULTS)/6_final.spef \
	  KPD_SDC=$(CURDIR)/constraints/kpd_top.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  KPD_VIEW_LIBS="$$($(ORFS_ECO_TOP) $(addprefix print-,$(VIEW_LIBS_$*)) | sed 's/^[A-Z_]*: //') $(ECO_LANE_VIEWS)/kpd_lane_$*.lib" \
	  openroad -no_init -exit -threads $(ECO_TOP_CORES) flow/lib/views.tcl

$(ECO_TOP_VIEWS)/kpd_top.lef: $(ECO_TOP_VIEWS)/kpd_top_slow.lib

# ---------------------------------------------------------------------------
# Hand-off views and checks after the ECO

# Constraints by mode of both levels, as before the ECO
$(HANDOFF)/lane-eco/kpd_lane_%.sdc: $(ECO_LANE_RESULTS)/6_final.odb constraints/kpd_lane.sdc \
    flow/handoff/write_sdc.tcl flow/handoff/check_sdc.tcl
	$(call HANDOFF_SDC,$(ORFS_ECO_LANE),kpd_lane,$(ECO_LANE_RESULTS),constraints/kpd_lane.sdc,$(ECO_LANE_RESULTS)/6_final.v)

$(HANDOFF)/top-eco/kpd_top_%.sdc: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_LANE_VIEWS)/kpd_lane_slow.lib constraints/kpd_top.sdc \
    flow/handoff/write_sdc.tcl flow/handoff/check_sdc.tcl
	$(call HANDOFF_SDC,$(ORFS_ECO_TOP),kpd_top,$(ECO_TOP_RESULTS),constraints/kpd_top.sdc,$(ECO_TOP_RESULTS)/6_final.v)

HANDOFF_ECO_LANE_FILES = $(ECO_LANE_RESULTS)/6_final.odb $(ECO_LANE_RESULTS)/6_final.gds $(ECO_LANE_VIEWS)/kpd_lane.lef \
  $(foreach corner,slow typical fast,$(ECO_LANE_VIEWS)/kpd_lane_$(corner).lib) $(HANDOFF_MODES:%=$(HANDOFF)/lane-eco/kpd_lane_%.sdc)
HANDOFF_ECO_TOP_FILES = $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_VIEWS)/kpd_top.lef \
  $(foreach corner,slow typical fast,$(ECO_TOP_VIEWS)/kpd_top_$(corner).lib) $(HANDOFF_MODES:%=$(HANDOFF)/top-eco/kpd_top_%.sdc)

.PHONY: handoff-eco
handoff-eco: $(HANDOFF_ECO_LANE_FILES) $(HANDOFF_ECO_TOP_FILES)
	$(call HANDOFF_COPY,$(ECO_LANE_RESULTS),$(ECO_LANE_VIEWS),kpd_lane,$(HANDOFF)/lane-eco)
	$(call HANDOFF_COPY,$(ECO_TOP_RESULTS),$(ECO_TOP_VIEWS),kpd_top,$(HANDOFF)/top-eco)

# Scan shift through every chain of the top on the ECO lane
.PHONY: eco-top-scan eco-flat-timing eco-targets eco-slvt eco-xreset
eco-top-scan: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_LANE_RESULTS)/6_final.odb
	SCAN_WORK=$(ECO_TOP_WORK)/scan scripts/scan_shift.sh top $(ECO_TOP_RESULTS)/6_final.v $(ECO_LANE_RESULTS)/6_final.v

# Flat timing of the changed pair, from the outputs of both ECO sign-off runs
ECO_SIGNOFF_LANE = build/signoff/lane-eco
ECO_SIGNOFF_TOP = build/signoff/top-eco

eco-flat-timing:
	scripts/flat_timing.sh --out build/flat-eco \
	  --lane-netlist $(ECO_SIGNOFF_LANE)/layout/final.v --lane-spef $(ECO_SIGNOFF_LANE)/parasitics/CORNER.spef \
	  --top-netlist $(ECO_SIGNOFF_TOP)/layout/final.v --top-spef $(ECO_SIGNOFF_TOP)/parasitics/CORNER.spef

# Drop of both levels against 3% and the clock figures, after the ECO
eco-targets:
	python3 scripts/targets.py $(ECO_SIGNOFF_LANE)/report.json $(ECO_SIGNOFF_TOP)/report.json

eco-slvt: $(ECO_LANE_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.odb
	KPD_ODB=$(ECO_LANE_RESULTS)/6_final.odb openroad -no_init -exit -threads 1 scripts/slvt_share.tcl
	KPD_ODB=$(ECO_TOP_RESULTS)/6_final.odb openroad -no_init -exit -threads 1 scripts/slvt_share.tcl

# Four-state reset of both levels on the patched RTL
# The reset check takes extra files in place of the modules of the same
# name, so the patched lane modules stand in for the frozen ones.
ECO_RTL = $(addprefix $(ECO_TREE)/,$(shell sed -n 's|^+++ b/\(rtl/.*\)|\1|p' eco/arc12.patch))

eco-xreset: eco-tree
	scripts/xreset.sh lane $(ECO_RTL)
	scripts/xreset.sh top $(ECO_RTL)
