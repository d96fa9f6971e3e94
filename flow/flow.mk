# FLOW SETTINGS
FLOW_BUILD = build/flow
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=base DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_OPENROAD = openroad -exit -no_init -threads 8
VIEW_CORNERS = WC TC BC

SLICE_WORK = $(FLOW_BUILD)/spu_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/spu_slice/base
# The routed slice after its ECO for hold and slew, which every later step reads.
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/spu_slice/eco
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=flow/spu_slice/config.mk WORK_HOME=$(SLICE_WORK)
SLICE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

TOP_WORK = $(FLOW_BUILD)/spu_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/spu_top/base
TOP_FLOW = $(ORFS) DESIGN_CONFIG=flow/spu_top/config.mk WORK_HOME=$(TOP_WORK)
SLICE_ABSTRACT = $(FLOW_BUILD)/spu_slice_abstract

.PHONY: flow-slice-synth flow-slice-floorplan flow-slice-gp flow-slice-place flow-slice-check \
  flow-slice-report flow-slice-congestion flow-slice-image flow-routed-images flow-slice-abstract flow-check-bad flow-ci \
  flow-top-synth flow-top-floorplan flow-top-place flow-top-budgets flow-top-check

# SLICE
flow-slice-synth:
	$(SLICE_FLOW) synth
	$(PYTHON_EXE) flow/scripts/synth_figures.py $(SLICE_RESULTS)/1_2_yosys.v spu_slice $(SLICE_LEFS)

$(SLICE_WORK)/floorplan.mk: $(SLICE_RESULTS)/1_2_yosys.v flow/scripts/slice_floorplan.py
	$(PYTHON_EXE) flow/scripts/slice_floorplan.py --netlist $< --lef $(SLICE_LEFS) \
	  --make $@ --tcl $(SLICE_WORK)/floorplan.tcl

flow-slice-floorplan: flow-slice-synth
	$(MAKE) --no-print-directory -f flow/flow.mk $(SLICE_WORK)/floorplan.mk
	$(SLICE_FLOW) floorplan

flow-slice-gp: flow-slice-floorplan
	$(SLICE_FLOW) 3_3_place_gp

flow-slice-place: flow-slice-floorplan
	$(SLICE_FLOW) place

SLICE_CHECK_DB ?= $(lastword $(wildcard $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_RESULTS)/3_place.odb))
flow-slice-check:
	CHECK_DB=$(SLICE_CHECK_DB) CHECK_CONFIG="flow/spu_slice/config.mk $(SLICE_WORK)/floorplan.mk" \
	  $(FLOW_OPENROAD) flow/scripts/check_floorplan.tcl

flow-slice-report:
	REPORT_DB=$(notdir $(SLICE_CHECK_DB)) $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_timing

flow-slice-congestion:
	REPORT_DB=$(notdir $(SLICE_CHECK_DB)) $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_congestion.tcl \
	  RUN_LOG_NAME_STEM=report_congestion

flow-slice-image:
	IMAGE_DB=$(notdir $(SLICE_CHECK_DB)) IMAGE_PNG=$(CURDIR)/$(SLICE_WORK)/spu_slice_placed.png \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=save_image

# Pictures of the routed levels, as committed under runs/.
flow-routed-images:
	IMAGE_DB=6_final.odb IMAGE_SDC=6_final.sdc IMAGE_PNG=$(CURDIR)/$(SLICE_WORK)/spu_slice_routed.png \
	  $(SLICE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=save_image
	IMAGE_DB=6_final.odb IMAGE_SDC=6_final.sdc IMAGE_PNG=$(CURDIR)/$(TOP_WORK)/spu_top_routed.png \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO5_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=save_image

# The floorplan check must fail on a database that is not one, and on a placed
# slice with one macro turned away from the datapath and one chain cut. The flow's
# own checks must refuse an unmatched name, an unconstrained endpoint, an open
# supply pin and overlapping macros.
flow-check-bad:
	! CHECK_DB=tests/cases/check_floorplan_not_a_database.odb CHECK_CONFIG=flow/spu_slice/config.mk \
	  $(FLOW_OPENROAD) flow/scripts/check_floorplan.tcl
	PLANT_DB=$(SLICE_CHECK_DB) PLANT_OUT=$(SLICE_WORK)/check_bad.odb $(FLOW_OPENROAD) tests/cases/plant_floorplan_faults.tcl
	! CHECK_DB=$(SLICE_WORK)/check_bad.odb CHECK_CONFIG="flow/spu_slice/config.mk $(SLICE_WORK)/floorplan.mk" \
	  $(FLOW_OPENROAD) flow/scripts/check_floorplan.tcl
	PLANT_DB=$(notdir $(SLICE_CHECK_DB)) $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/plant_flow_faults.tcl \
	  RUN_LOG_NAME_STEM=plant_flow_faults

# An early abstract of the placed slice, so that the top can be floorplanned
# before the slice is routed. Its timing is an estimate. One corner a session.
flow-slice-abstract:
	for corner in $(VIEW_CORNERS); do \
	  $(SLICE_FLOW) CORNERS=$$corner VIEW_DB=$(notdir $(SLICE_CHECK_DB)) VIEW_DIR=$(CURDIR)/$(SLICE_ABSTRACT) \
	    VIEW_SPEF= run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_abstract_$$corner || exit 1; \
	done

# CI
# Synthesis to global placement. The hooks stop the flow on an unclean
# check_setup, an unmatched name in the SDC, an illegal macro or an open supply.
flow-ci: flow-slice-gp
	$(MAKE) --no-print-directory -f flow/flow.mk flow-slice-check SLICE_CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -f flow/flow.mk flow-check-bad SLICE_CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb

$(SLICE_ABSTRACT)/spu_slice.lef:
	$(MAKE) --no-print-directory -f flow/flow.mk flow-slice-place
	$(MAKE) --no-print-directory -f flow/flow.mk flow-slice-abstract SLICE_CHECK_DB=$(SLICE_RESULTS)/3_place.odb

# TOP
flow-top-synth: $(SLICE_ABSTRACT)/spu_slice.lef
	$(TOP_FLOW) synth
	$(PYTHON_EXE) flow/scripts/synth_figures.py $(TOP_RESULTS)/1_2_yosys.v spu_top $(wordlist 1,3,$(SLICE_LEFS))

$(TOP_WORK)/floorplan.mk: $(TOP_RESULTS)/1_2_yosys.v $(SLICE_ABSTRACT)/spu_slice.lef flow/scripts/top_floorplan.py
	$(PYTHON_EXE) flow/scripts/top_floorplan.py --slice-lef $(SLICE_ABSTRACT)/spu_slice.lef \
	  --make $@ --tcl $(TOP_WORK)/floorplan.tcl

flow-top-floorplan: flow-top-synth
	$(MAKE) --no-print-directory -f flow/flow.mk $(TOP_WORK)/floorplan.mk
	$(TOP_FLOW) floorplan

flow-top-place: flow-top-floorplan
	$(TOP_FLOW) 3_3_place_gp

# The top's share of every slice port path against the budget file. Until the
# slice is routed, the slice side rests on its placed abstract.
flow-top-budgets:
	REPORT_DB=3_3_place_gp.odb $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_budget_report.tcl \
	  RUN_LOG_NAME_STEM=slice_budget_report

flow-top-check:
	CHECK_DB=$(lastword $(wildcard $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/3_3_place_gp.odb)) \
	  CHECK_CONFIG="flow/spu_top/config.mk $(TOP_WORK)/floorplan.mk" $(FLOW_OPENROAD) flow/scripts/check_floorplan.tcl

# SIGN-OFF BUILD
# Every stage from RTL to the GDS of both levels, each redone only when the
# content of its inputs has changed. A stage's stamp holds the digest of its inputs.
STAGE = $(PYTHON_EXE) flow/scripts/stage.py
STAMPS = $(FLOW_BUILD)/stamps
SLICE_VIEWS = $(FLOW_BUILD)/spu_slice_views
SLICE_DO = $(SLICE_FLOW) SKIP_REPORT_METRICS=1
TOP_DO = $(TOP_FLOW) SKIP_REPORT_METRICS=1
RTL_FILES = rtl/*.sv
# What every stage of a level reads besides its own scripts.
SLICE_SETTINGS = flow/spu_slice/config.mk constraints/spu_slice.sdc constraints/slice_budget.tcl
TOP_SETTINGS = flow/spu_top/config.mk constraints/spu_top.sdc
# The slice's placement scripts: the ECO's scripts are read only after routing.
SLICE_ECO_SCRIPTS = flow/scripts/slice_eco.tcl flow/scripts/slice_eco_route.tcl flow/scripts/slice_vt_swap.tcl
SLICE_PLACE_SCRIPTS = $(filter-out $(SLICE_ECO_SCRIPTS),$(wildcard flow/scripts/slice_*.tcl))
# The top's placement scripts: the ECO's script is read only after routing.
TOP_ECO_SCRIPTS = flow/scripts/top_eco.tcl flow/scripts/top_eco_route.tcl flow/scripts/top_grid_centre.tcl
TOP_PLACE_SCRIPTS = $(filter-out $(TOP_ECO_SCRIPTS),$(wildcard flow/scripts/top_*.tcl))

.PHONY: build-slice-route build-slice build-slice-routed-views build-slice-views build-top-layout build-top build-all flow-slice-eco1 flow-slice-eco flow-top-eco1 flow-top-eco2 flow-top-eco3 flow-top-eco flow-top-eco5

# The slice to its routed and filled database, before its ECO rounds.
build-slice-route:
	$(STAGE) --stamp $(STAMPS)/slice_synth --inputs $(RTL_FILES) $(SLICE_SETTINGS) --outputs $(SLICE_RESULTS)/1_2_yosys.v -- $(MAKE) --no-print-directory -f flow/flow.mk flow-slice-synth-fresh
	$(STAGE) --stamp $(STAMPS)/slice_place --inputs $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_SETTINGS) flow/scripts/slice_*.py $(SLICE_PLACE_SCRIPTS) \
	  flow/scripts/scan_*.tcl flow/scripts/pdn_slice.tcl flow/scripts/check_supply.tcl flow/scripts/global_place_checks.tcl \
	  flow/scripts/check_constraints.tcl \
	  --outputs $(SLICE_RESULTS)/3_place.odb -- $(MAKE) --no-print-directory -f flow/flow.mk flow-slice-place-fresh
	$(STAGE) --stamp $(STAMPS)/slice_cts --inputs $(SLICE_RESULTS)/3_place.odb $(SLICE_SETTINGS) flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl \
	  --outputs $(SLICE_RESULTS)/4_cts.odb -- $(SLICE_DO) do-cts
	$(STAGE) --stamp $(STAMPS)/slice_route --inputs $(SLICE_RESULTS)/4_cts.odb $(SLICE_SETTINGS) \
	  --outputs $(SLICE_RESULTS)/5_route.odb -- $(SLICE_DO) do-route
	$(STAGE) --stamp $(STAMPS)/slice_finish --inputs $(SLICE_RESULTS)/5_route.odb $(SLICE_SETTINGS) \
	  --outputs $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds -- $(SLICE_DO) do-finish do-gds

build-slice: build-slice-route
	$(STAGE) --stamp $(STAMPS)/slice_eco1 --inputs $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef \
	  $(SLICE_SETTINGS) flow/scripts/slice_eco.tcl flow/scripts/slice_eco_route.tcl --settings='$(SLICE_ECO1_SETTINGS) -threads $(SLICE_ECO_THREADS)' \
	  --outputs $(SLICE_ECO1_RESULTS)/6_final.odb $(SLICE_ECO1_RESULTS)/6_final.spef -- \
	  $(MAKE) --no-print-directory -f flow/flow.mk flow-slice-eco1
	$(STAGE) --stamp $(STAMPS)/slice_eco --inputs $(SLICE_ECO1_RESULTS)/6_final.odb $(SLICE_ECO1_RESULTS)/6_final.spef \
	  $(SLICE_SETTINGS) flow/scripts/slice_eco.tcl flow/scripts/slice_eco_route.tcl flow/scripts/slice_vt_swap.tcl --settings='$(SLICE_ECO_SETTINGS) -threads $(SLICE_ECO_THREADS)' \
	  --outputs $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_ECO_RESULTS)/6_final.gds -- \
	  $(MAKE) --no-print-directory -f flow/flow.mk flow-slice-eco

# ECO on the routed slice for hold and slew (flow/scripts/slice_eco.tcl), in two
# rounds, each read with the flow's own extraction at every corner. The first
# splits slow clock leaves, repairs slew and hold and routes again the nets that
# its edits touched and those of their neighbours (variant eco1). The new wires
# move fast-corner hold, so a second round repairs hold alone, with a margin of
# 6 ps (variant eco, which every later step reads). A route that stops on
# DRT-1231 goes on in sessions of its own (flow/scripts/slice_eco_route.tcl).
# A net that the new wires leave over its slew limit then has its driver take
# its SLVT flavour (slice_vt_swap.tcl), which needs no new wire.
# Each round is a stage of its own, so that an interrupted build keeps the
# first round.
SLICE_ECO1_RESULTS = $(SLICE_WORK)/results/asap7/spu_slice/eco1
SLICE_ECO_THREADS = 12
SLICE_ECO1_SETTINGS =
SLICE_ECO_SETTINGS = ECO_HOLD_MARGIN_PS=6 ECO_LEAF_SLEW_PS=60
# A detailed route that stops on DRT-1231 is carried on in sessions of its own,
# up to three, each after the named pins' nets and their neighbours' lost their wires.
define slice_eco_retries
	for attempt in 1 2 3; do \
	  [ -f $(1)/route_retry.odb ] || break; \
	  mv $(1)/route_retry.odb $(1)/route_input.odb; \
	  ECO_ROUTE_DB=$(1)/route_input.odb ECO_OUTPUT_DB=$(1)/6_1_fill.odb ECO_RETRY_DB=$(1)/route_retry.odb \
	    ECO_REPORT_DIR=$(SLICE_WORK)/reports/asap7/spu_slice/$(2) \
	    openroad -exit -no_init -threads $(SLICE_ECO_THREADS) flow/scripts/slice_eco_route.tcl \
	    > $(SLICE_WORK)/logs/asap7/spu_slice/$(2)/6_0_eco_route$$attempt.log 2>&1 || exit 1; \
	done; \
	if [ -f $(1)/route_retry.odb ]; then echo "slice ECO $(2): the route still stops on DRT-1231 after three sessions"; exit 1; fi; \
	rm -f $(1)/route_input.odb; test -f $(1)/6_1_fill.odb
endef
flow-slice-eco1:
	mkdir -p $(SLICE_ECO1_RESULTS) $(SLICE_WORK)/reports/asap7/spu_slice/eco1 $(SLICE_WORK)/logs/asap7/spu_slice/eco1
	rm -f $(SLICE_ECO1_RESULTS)/6_1_fill.odb $(SLICE_ECO1_RESULTS)/route_retry.odb $(SLICE_WORK)/logs/asap7/spu_slice/eco1/6_0_eco_route*.log
	ECO_INPUT_DB=$(SLICE_RESULTS)/6_final.odb ECO_SPEF=$(SLICE_RESULTS)/6_final.spef ECO_SDC=constraints/spu_slice.sdc \
	  $(SLICE_ECO1_SETTINGS) ECO_OUTPUT_DB=$(SLICE_ECO1_RESULTS)/6_1_fill.odb ECO_OUTPUT_SDC=$(SLICE_ECO1_RESULTS)/6_1_fill.sdc \
	  ECO_RETRY_DB=$(SLICE_ECO1_RESULTS)/route_retry.odb \
	  ECO_REPORT_DIR=$(SLICE_WORK)/reports/asap7/spu_slice/eco1 \
	  openroad -exit -no_init -threads $(SLICE_ECO_THREADS) flow/scripts/slice_eco.tcl > $(SLICE_WORK)/logs/asap7/spu_slice/eco1/6_0_eco.log 2>&1
	$(call slice_eco_retries,$(SLICE_ECO1_RESULTS),eco1)
	cp $(SLICE_ECO1_RESULTS)/6_1_fill.sdc $(SLICE_ECO1_RESULTS)/6_final.sdc
	$(SLICE_DO) FLOW_VARIANT=eco1 do-6_report

flow-slice-eco:
	mkdir -p $(SLICE_ECO_RESULTS) $(SLICE_WORK)/reports/asap7/spu_slice/eco $(SLICE_WORK)/logs/asap7/spu_slice/eco
	rm -f $(SLICE_ECO_RESULTS)/6_1_fill.odb $(SLICE_ECO_RESULTS)/route_retry.odb $(SLICE_WORK)/logs/asap7/spu_slice/eco/6_0_eco_route*.log
	ECO_INPUT_DB=$(SLICE_ECO1_RESULTS)/6_final.odb ECO_SPEF=$(SLICE_ECO1_RESULTS)/6_final.spef ECO_SDC=constraints/spu_slice.sdc \
	  $(SLICE_ECO_SETTINGS) ECO_OUTPUT_DB=$(SLICE_ECO_RESULTS)/6_1_fill.odb ECO_RETRY_DB=$(SLICE_ECO_RESULTS)/route_retry.odb \
	  ECO_OUTPUT_SDC=$(SLICE_ECO_RESULTS)/6_1_fill.sdc ECO_REPORT_DIR=$(SLICE_WORK)/reports/asap7/spu_slice/eco \
	  openroad -exit -no_init -threads $(SLICE_ECO_THREADS) flow/scripts/slice_eco.tcl > $(SLICE_WORK)/logs/asap7/spu_slice/eco/6_0_eco.log 2>&1
	$(call slice_eco_retries,$(SLICE_ECO_RESULTS),eco)
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	$(SLICE_DO) FLOW_VARIANT=eco do-6_report
	SWAP_DB=$(SLICE_ECO_RESULTS)/6_final.odb SWAP_SPEF=$(SLICE_ECO_RESULTS)/6_final.spef SWAP_SDC=constraints/spu_slice.sdc \
	  SWAP_OUTPUT_DB=$(SLICE_ECO_RESULTS)/6_1_fill.odb \
	  openroad -exit -no_init -threads $(SLICE_ECO_THREADS) flow/scripts/slice_vt_swap.tcl > $(SLICE_WORK)/logs/asap7/spu_slice/eco/6_0_vt_swap.log 2>&1
	$(SLICE_DO) FLOW_VARIANT=eco do-6_report do-gds

flow-slice-synth-fresh:
	$(SLICE_DO) clean_synth
	$(SLICE_DO) synth

flow-slice-place-fresh:
	$(MAKE) --no-print-directory -f flow/flow.mk $(SLICE_WORK)/floorplan.mk
	$(SLICE_DO) do-floorplan do-place

# One corner a session, read with the routed slice's own parasitics.
build-slice-views: build-slice
	$(STAGE) --stamp $(STAMPS)/slice_views --inputs $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_ECO_RESULTS)/6_final.spef \
	  $(SLICE_SETTINGS) flow/scripts/write_views.tcl --settings='$(VIEW_CORNERS)' \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/spu_slice_$(corner).lib) -- \
	  $(MAKE) --no-print-directory -f flow/flow.mk flow-slice-views

flow-slice-views:
	for corner in $(VIEW_CORNERS); do \
	  $(SLICE_FLOW) FLOW_VARIANT=eco CORNERS=$$corner VIEW_DB=6_final.odb VIEW_DIR=$(CURDIR)/$(SLICE_VIEWS) \
	    VIEW_SPEF=$(CURDIR)/$(SLICE_ECO_RESULTS)/6_final.spef run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=write_views_$$corner || exit 1; \
	done

# Views of the routed slice before its ECO rounds, one corner a session, read
# with its own parasitics. The top's tree, routes and finish rest on them, so
# that the top is laid out while the slice's ECO rounds run: those rounds add
# hold buffers and split clock leaves, which moves the slice's arcs and clock
# latency by a few ps, and the top's ECO rounds, its views and its sign-off read
# the final views. Its LEF is the final one (the rounds move no pin).
SLICE_ROUTED_VIEWS = $(FLOW_BUILD)/spu_slice_routed_views
build-slice-routed-views: build-slice-route
	$(STAGE) --stamp $(STAMPS)/slice_routed_views --inputs $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef \
	  $(SLICE_SETTINGS) flow/scripts/write_views.tcl --settings='$(VIEW_CORNERS)' \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(SLICE_ROUTED_VIEWS)/spu_slice_$(corner).lib) -- \
	  $(MAKE) --no-print-directory -f flow/flow.mk flow-slice-routed-views

flow-slice-routed-views:
	for corner in $(VIEW_CORNERS); do \
	  $(SLICE_FLOW) CORNERS=$$corner VIEW_DB=6_final.odb VIEW_DIR=$(CURDIR)/$(SLICE_ROUTED_VIEWS) \
	    VIEW_SPEF=$(CURDIR)/$(SLICE_RESULTS)/6_final.spef run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=write_routed_views_$$corner || exit 1; \
	done

# The slice's abstract directory holds the views that the top's synthesis,
# placement, ECO rounds, views and sign-off read: the routed slice's views for
# the first two (or the placed slice's abstract, which has the same LEF, where
# that was written first), then the final views. It is rewritten only where a
# file's content changes, so that the top is not placed again for a new Liberty
# alone. The top's tree, routes and finish read the routed views directly, and
# merge the routed slice's GDS; the last ECO round merges the final one.
define copy_slice_views
	mkdir -p $(SLICE_ABSTRACT)
	cmp -s $(1)/spu_slice.lef $(SLICE_ABSTRACT)/spu_slice.lef || cp $(1)/spu_slice.lef $(SLICE_ABSTRACT)/
	for corner in $(VIEW_CORNERS); do \
	  cmp -s $(1)/spu_slice_$$corner.lib $(SLICE_ABSTRACT)/spu_slice_$$corner.lib || cp $(1)/spu_slice_$$corner.lib $(SLICE_ABSTRACT)/; \
	done
endef
TOP_EARLY_DO = $(TOP_DO) SLICE_ABSTRACT=$(CURDIR)/$(SLICE_ROUTED_VIEWS) SLICE_GDS=$(CURDIR)/$(SLICE_RESULTS)/6_final.gds

# The top's layout to its routed and filled database. It needs the slice only to
# its route, so it may run beside the slice's ECO rounds (make build-top-layout
# and make build-slice-views as two commands, memory allowing).
build-top-layout: build-slice-routed-views
	$(call copy_slice_views,$(SLICE_ROUTED_VIEWS))
	$(STAGE) --stamp $(STAMPS)/top_synth --inputs $(RTL_FILES) $(TOP_SETTINGS) \
	  --outputs $(TOP_RESULTS)/1_2_yosys.v -- $(MAKE) --no-print-directory -f flow/flow.mk flow-top-synth-fresh
	$(STAGE) --stamp $(STAMPS)/top_place --inputs $(TOP_RESULTS)/1_2_yosys.v $(SLICE_ABSTRACT)/spu_slice.lef \
	  $(TOP_SETTINGS) flow/scripts/top_*.py $(TOP_PLACE_SCRIPTS) flow/scripts/scan_*.tcl flow/scripts/pdn_top.tcl \
	  flow/scripts/check_supply.tcl \
	  --outputs $(TOP_RESULTS)/3_place.odb -- $(MAKE) --no-print-directory -f flow/flow.mk flow-top-place-fresh
	$(STAGE) --stamp $(STAMPS)/top_cts --inputs $(TOP_RESULTS)/3_place.odb $(TOP_SETTINGS) \
	  $(SLICE_ROUTED_VIEWS)/spu_slice_WC.lib flow/scripts/pre_cts_top.tcl flow/scripts/post_cts_top.tcl flow/scripts/top_legalize.tcl \
	  flow/scripts/top_scan_links.tcl \
	  --outputs $(TOP_RESULTS)/4_cts.odb -- $(TOP_EARLY_DO) do-cts
	$(STAGE) --stamp $(STAMPS)/top_route --inputs $(TOP_RESULTS)/4_cts.odb $(TOP_SETTINGS) $(SLICE_ROUTED_VIEWS)/spu_slice_*.lib \
	  flow/scripts/top_legalize.tcl flow/scripts/pre_grt_top.tcl \
	  --outputs $(TOP_RESULTS)/5_route.odb -- $(TOP_EARLY_DO) do-route
	$(STAGE) --stamp $(STAMPS)/top_finish --inputs $(TOP_RESULTS)/5_route.odb $(TOP_SETTINGS) $(SLICE_ROUTED_VIEWS)/spu_slice_*.lib \
	  $(SLICE_RESULTS)/6_final.gds flow/scripts/pre_final_top.tcl \
	  --outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds -- $(TOP_EARLY_DO) do-finish do-gds

# The top's ECO rounds on the slice's final views.
build-top: build-top-layout build-slice-views
	$(call copy_slice_views,$(SLICE_VIEWS))
	$(STAGE) --stamp $(STAMPS)/top_eco1 --inputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
	  $(TOP_ECO_SCRIPTS) $(TOP_SETTINGS) $(SLICE_ABSTRACT)/spu_slice_*.lib --settings='$(TOP_ECO1_SETTINGS) -threads $(TOP_ECO_THREADS)' \
	  --outputs $(TOP_ECO1_RESULTS)/6_final.odb $(TOP_ECO1_RESULTS)/6_final.spef -- \
	  $(MAKE) --no-print-directory -f flow/flow.mk flow-top-eco1
	$(STAGE) --stamp $(STAMPS)/top_eco2 --inputs $(TOP_ECO1_RESULTS)/6_final.odb $(TOP_ECO1_RESULTS)/6_final.spef \
	  $(TOP_ECO_SCRIPTS) $(TOP_SETTINGS) $(SLICE_ABSTRACT)/spu_slice_*.lib --settings='$(TOP_ECO2_SETTINGS) -threads $(TOP_ECO_THREADS)' \
	  --outputs $(TOP_ECO2_RESULTS)/6_final.odb $(TOP_ECO2_RESULTS)/6_final.spef -- \
	  $(MAKE) --no-print-directory -f flow/flow.mk flow-top-eco2
	$(STAGE) --stamp $(STAMPS)/top_eco3 --inputs $(TOP_ECO2_RESULTS)/6_final.odb $(TOP_ECO2_RESULTS)/6_final.spef \
	  $(TOP_ECO_SCRIPTS) $(TOP_SETTINGS) $(SLICE_ABSTRACT)/spu_slice_*.lib --settings='$(TOP_ECO3_SETTINGS) -threads $(TOP_ECO_THREADS)' \
	  --outputs $(TOP_ECO3_RESULTS)/6_final.odb $(TOP_ECO3_RESULTS)/6_final.spef -- \
	  $(MAKE) --no-print-directory -f flow/flow.mk flow-top-eco3
	$(STAGE) --stamp $(STAMPS)/top_eco --inputs $(TOP_ECO3_RESULTS)/6_final.odb $(TOP_ECO3_RESULTS)/6_final.spef \
	  $(TOP_ECO_SCRIPTS) $(TOP_SETTINGS) $(SLICE_ABSTRACT)/spu_slice_*.lib $(SLICE_ECO_RESULTS)/6_final.gds \
	  --settings='$(TOP_ECO_SETTINGS) -threads $(TOP_ECO_THREADS)' \
	  --outputs $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds -- \
	  $(MAKE) --no-print-directory -f flow/flow.mk flow-top-eco
	$(STAGE) --stamp $(STAMPS)/top_eco5 --inputs $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef \
	  $(TOP_ECO_SCRIPTS) $(TOP_SETTINGS) $(SLICE_ABSTRACT)/spu_slice_*.lib $(SLICE_ECO_RESULTS)/6_final.gds \
	  --settings='$(TOP_ECO5_SETTINGS) -threads $(TOP_ECO_THREADS)' \
	  --outputs $(TOP_ECO5_RESULTS)/6_final.odb $(TOP_ECO5_RESULTS)/6_final.gds -- \
	  $(MAKE) --no-print-directory -f flow/flow.mk flow-top-eco5

# ECO on the routed top for slew, capacitance, setup and hold, read with the
# flow's own extraction at every corner (flow/scripts/top_eco.tcl), in five rounds.
# Each routes again only the nets that its edits touched and those of their
# neighbours. The first round's new nets are judged by estimates, and on run 18
# they missed again once routed (setup by 19 ps, 57 slew pins), so a second round
# repairs the first one's routed and extracted result with smaller margins
# (variant eco2). On runs 18 and 20 that round's partial route stopped on
# DRT-1231. Its own new nets left 8 slew misses on run 21, which a third round
# mends from its extraction (variant eco3); that round also takes out hold
# buffers that the balanced clock no longer needs. A fourth round repairs hold
# alone (variant eco), and a fifth repairs hold alone again on the fourth's
# routed result (variant eco5, which the views, sign-off and the project's
# checks read). Each
# round's route ends with the top grid's M9 centre straps
# (flow/scripts/top_grid_centre.tcl), which the first round lays.
TOP_ECO1_RESULTS = $(TOP_WORK)/results/asap7/spu_top/eco1
TOP_ECO_THREADS = 14
# The branches that hold stream port registers are balanced to 585 ps at SS,
# inside the clock report's 570 to 600 ps, the others to 560 ps, and the slices'
# clock pins to 275 ps, so that their sinks (241 to 308 ps after the pin) and
# the top's registers stay within 100 ps in every slice instance.
TOP_ECO_ARRIVALS = ECO_BRANCH_ARRIVAL_PS=560 ECO_PORT_ARRIVAL_PS=585 ECO_SLICE_PIN_PS=275
TOP_ECO1_SETTINGS = $(TOP_ECO_ARRIVALS)
TOP_ECO2_SETTINGS = $(TOP_ECO_ARRIVALS) ECO_HOLD_MARGIN_PS=10 ECO_SETUP_MARGIN_PS=15
TOP_ECO3_SETTINGS = $(TOP_ECO_ARRIVALS) ECO_HOLD_MARGIN_PS=10 ECO_SETUP_MARGIN_PS=15 ECO_HOLD_RECOVER_PS=40 ECO_LONG_NET_SLEW_PS=280 \
  ECO_LONG_NET_UPSIZE=1 ECO_HOP_MIN_UM=150 ECO_HOP_TOP=1 ECO_BRANCH_LATEST_PS=15 ECO_STATION_HOLD_EXTRA_PS=8
TOP_ECO_SETTINGS = $(TOP_ECO_ARRIVALS) ECO_HOLD_MARGIN_PS=10 ECO_SETUP_MARGIN_PS=0 ECO_SLICE_PIN_PS=0 ECO_SLICE_RING_PIN_PS=0 \
  ECO_BRANCH_BALANCE=0
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/spu_top/eco2
# The third and fourth rounds' variants; other names keep a trial of a round apart.
TOP_ECO3_VARIANT ?= eco3
TOP_ECO3_RESULTS = $(TOP_WORK)/results/asap7/spu_top/$(TOP_ECO3_VARIANT)
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/spu_top/$(TOP_ECO_VARIANT)
TOP_ECO5_VARIANT ?= eco5
TOP_ECO5_RESULTS = $(TOP_WORK)/results/asap7/spu_top/$(TOP_ECO5_VARIANT)
TOP_ECO5_SETTINGS = $(TOP_ECO_SETTINGS)
# A detailed route that stops on DRT-1231 is carried on in sessions of its own
# (flow/scripts/top_eco_route.tcl), up to three, each after the named pins'
# nets and their neighbours' lost their wires.
define top_eco_retries
	for attempt in 1 2 3; do \
	  [ -f $(1)/route_retry.odb ] || break; \
	  mv $(1)/route_retry.odb $(1)/route_input.odb; \
	  ECO_ROUTE_DB=$(1)/route_input.odb ECO_OUTPUT_DB=$(1)/6_1_fill.odb ECO_RETRY_DB=$(1)/route_retry.odb \
	    ECO_REPORT_DIR=$(TOP_WORK)/reports/asap7/spu_top/$(2) \
	    openroad -exit -no_init -threads $(TOP_ECO_THREADS) flow/scripts/top_eco_route.tcl \
	    > $(TOP_WORK)/logs/asap7/spu_top/$(2)/6_0_eco_route$$attempt.log 2>&1 || exit 1; \
	done; \
	if [ -f $(1)/route_retry.odb ]; then echo "top ECO $(2): the route still stops on DRT-1231 after three sessions"; exit 1; fi; \
	rm -f $(1)/route_input.odb; test -f $(1)/6_1_fill.odb
endef

flow-top-eco1:
	mkdir -p $(TOP_ECO1_RESULTS) $(TOP_WORK)/reports/asap7/spu_top/eco1 $(TOP_WORK)/logs/asap7/spu_top/eco1
	rm -f $(TOP_ECO1_RESULTS)/6_1_fill.odb $(TOP_ECO1_RESULTS)/route_retry.odb $(TOP_WORK)/logs/asap7/spu_top/eco1/6_0_eco_route*.log
	ECO_INPUT_DB=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_SDC=constraints/spu_top.sdc \
	  ECO_SLICE_LIBS=$(SLICE_ABSTRACT) $(TOP_ECO1_SETTINGS) ECO_OUTPUT_DB=$(TOP_ECO1_RESULTS)/6_1_fill.odb ECO_RETRY_DB=$(TOP_ECO1_RESULTS)/route_retry.odb \
	  ECO_OUTPUT_SDC=$(TOP_ECO1_RESULTS)/6_1_fill.sdc ECO_REPORT_DIR=$(TOP_WORK)/reports/asap7/spu_top/eco1 \
	  openroad -exit -no_init -threads $(TOP_ECO_THREADS) flow/scripts/top_eco.tcl > $(TOP_WORK)/logs/asap7/spu_top/eco1/6_0_eco.log 2>&1
	$(call top_eco_retries,$(TOP_ECO1_RESULTS),eco1)
	cp $(TOP_ECO1_RESULTS)/6_1_fill.sdc $(TOP_ECO1_RESULTS)/6_final.sdc
	$(TOP_DO) FLOW_VARIANT=eco1 do-6_report

flow-top-eco2:
	mkdir -p $(TOP_ECO2_RESULTS) $(TOP_WORK)/reports/asap7/spu_top/eco2 $(TOP_WORK)/logs/asap7/spu_top/eco2
	rm -f $(TOP_ECO2_RESULTS)/6_1_fill.odb $(TOP_ECO2_RESULTS)/route_retry.odb $(TOP_WORK)/logs/asap7/spu_top/eco2/6_0_eco_route*.log
	ECO_INPUT_DB=$(TOP_ECO1_RESULTS)/6_final.odb ECO_SPEF=$(TOP_ECO1_RESULTS)/6_final.spef ECO_SDC=constraints/spu_top.sdc \
	  ECO_SLICE_LIBS=$(SLICE_ABSTRACT) $(TOP_ECO2_SETTINGS) ECO_OUTPUT_DB=$(TOP_ECO2_RESULTS)/6_1_fill.odb \
	  ECO_RETRY_DB=$(TOP_ECO2_RESULTS)/route_retry.odb \
	  ECO_OUTPUT_SDC=$(TOP_ECO2_RESULTS)/6_1_fill.sdc ECO_REPORT_DIR=$(TOP_WORK)/reports/asap7/spu_top/eco2 \
	  openroad -exit -no_init -threads $(TOP_ECO_THREADS) flow/scripts/top_eco.tcl > $(TOP_WORK)/logs/asap7/spu_top/eco2/6_0_eco.log 2>&1
	$(call top_eco_retries,$(TOP_ECO2_RESULTS),eco2)
	cp $(TOP_ECO2_RESULTS)/6_1_fill.sdc $(TOP_ECO2_RESULTS)/6_final.sdc
	$(TOP_DO) FLOW_VARIANT=eco2 do-6_report

# The third round takes out hold buffers whose output has 40 ps or more of hold
# slack, as long as their loads keep 25 ps, mends every long net over 280 ps of
# slew in the extraction: at its driver, or, where its way along the margins
# and the strip is longer than 150 um, with a repeater every 100 um; it moves
# lone tie cells beside the slice pins that they feed, takes a cell out of a
# register branch whose latest register is more than 15 ps after the agreed
# arrival, and repairs the reduction stations' hold with 8 ps more margin (see
# flow/scripts/top_eco.tcl).
flow-top-eco3:
	mkdir -p $(TOP_ECO3_RESULTS) $(TOP_WORK)/reports/asap7/spu_top/$(TOP_ECO3_VARIANT) $(TOP_WORK)/logs/asap7/spu_top/$(TOP_ECO3_VARIANT)
	rm -f $(TOP_ECO3_RESULTS)/6_1_fill.odb $(TOP_ECO3_RESULTS)/route_retry.odb $(TOP_WORK)/logs/asap7/spu_top/$(TOP_ECO3_VARIANT)/6_0_eco_route*.log
	ECO_INPUT_DB=$(TOP_ECO2_RESULTS)/6_final.odb ECO_SPEF=$(TOP_ECO2_RESULTS)/6_final.spef ECO_SDC=constraints/spu_top.sdc \
	  ECO_SLICE_LIBS=$(SLICE_ABSTRACT) $(TOP_ECO3_SETTINGS) \
	  ECO_OUTPUT_DB=$(TOP_ECO3_RESULTS)/6_1_fill.odb ECO_RETRY_DB=$(TOP_ECO3_RESULTS)/route_retry.odb \
	  ECO_OUTPUT_SDC=$(TOP_ECO3_RESULTS)/6_1_fill.sdc ECO_REPORT_DIR=$(TOP_WORK)/reports/asap7/spu_top/$(TOP_ECO3_VARIANT) \
	  openroad -exit -no_init -threads $(TOP_ECO_THREADS) flow/scripts/top_eco.tcl > $(TOP_WORK)/logs/asap7/spu_top/$(TOP_ECO3_VARIANT)/6_0_eco.log 2>&1
	$(call top_eco_retries,$(TOP_ECO3_RESULTS),$(TOP_ECO3_VARIANT))
	cp $(TOP_ECO3_RESULTS)/6_1_fill.sdc $(TOP_ECO3_RESULTS)/6_final.sdc
	$(TOP_DO) FLOW_VARIANT=$(TOP_ECO3_VARIANT) do-6_report

# The fourth round repairs hold alone on the third round's routed and extracted
# result, and routes only what that changed. On run 26 the third round's
# estimate read hold at +14.3 ps at SS, and flat timing of the routed result
# read -13.0 ps on scan links from fill station south 0 into fill pad 0, whose
# branches the round had moved apart by 18 ps. Nothing else is changed: the
# branches are measured and left, the slices' clock pins keep their buffers,
# and setup is repaired only where it misses.
flow-top-eco:
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_WORK)/reports/asap7/spu_top/$(TOP_ECO_VARIANT) $(TOP_WORK)/logs/asap7/spu_top/$(TOP_ECO_VARIANT)
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/route_retry.odb $(TOP_WORK)/logs/asap7/spu_top/$(TOP_ECO_VARIANT)/6_0_eco_route*.log
	ECO_INPUT_DB=$(TOP_ECO3_RESULTS)/6_final.odb ECO_SPEF=$(TOP_ECO3_RESULTS)/6_final.spef ECO_SDC=constraints/spu_top.sdc \
	  ECO_SLICE_LIBS=$(SLICE_ABSTRACT) $(TOP_ECO_SETTINGS) \
	  ECO_OUTPUT_DB=$(TOP_ECO_RESULTS)/6_1_fill.odb ECO_RETRY_DB=$(TOP_ECO_RESULTS)/route_retry.odb \
	  ECO_OUTPUT_SDC=$(TOP_ECO_RESULTS)/6_1_fill.sdc ECO_REPORT_DIR=$(TOP_WORK)/reports/asap7/spu_top/$(TOP_ECO_VARIANT) \
	  openroad -exit -no_init -threads $(TOP_ECO_THREADS) flow/scripts/top_eco.tcl > $(TOP_WORK)/logs/asap7/spu_top/$(TOP_ECO_VARIANT)/6_0_eco.log 2>&1
	$(call top_eco_retries,$(TOP_ECO_RESULTS),$(TOP_ECO_VARIANT))
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_DO) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds

# The fifth round repeats the fourth on its routed and extracted result. A
# round's route also lays again nets that its edits did not touch (those of
# cells within 2 um of an edit, for pin access, and what the router moves),
# while its estimate keeps their old parasitics. On run 27 the fourth round's
# estimate read hold at +8.2 ps at FF, and sign-off of its routed result read
# -8.8 ps from reduction station 1 into the reduction tree, on a net whose pins
# the round did not change and whose delay came out at 17.8 ps against 42.8 ps
# before. The fifth round's fewer edits leave fewer such nets; they are not
# excluded.
flow-top-eco5:
	mkdir -p $(TOP_ECO5_RESULTS) $(TOP_WORK)/reports/asap7/spu_top/$(TOP_ECO5_VARIANT) $(TOP_WORK)/logs/asap7/spu_top/$(TOP_ECO5_VARIANT)
	rm -f $(TOP_ECO5_RESULTS)/6_1_fill.odb $(TOP_ECO5_RESULTS)/route_retry.odb $(TOP_WORK)/logs/asap7/spu_top/$(TOP_ECO5_VARIANT)/6_0_eco_route*.log
	ECO_INPUT_DB=$(TOP_ECO_RESULTS)/6_final.odb ECO_SPEF=$(TOP_ECO_RESULTS)/6_final.spef ECO_SDC=constraints/spu_top.sdc \
	  ECO_SLICE_LIBS=$(SLICE_ABSTRACT) $(TOP_ECO5_SETTINGS) \
	  ECO_OUTPUT_DB=$(TOP_ECO5_RESULTS)/6_1_fill.odb ECO_RETRY_DB=$(TOP_ECO5_RESULTS)/route_retry.odb \
	  ECO_OUTPUT_SDC=$(TOP_ECO5_RESULTS)/6_1_fill.sdc ECO_REPORT_DIR=$(TOP_WORK)/reports/asap7/spu_top/$(TOP_ECO5_VARIANT) \
	  openroad -exit -no_init -threads $(TOP_ECO_THREADS) flow/scripts/top_eco.tcl > $(TOP_WORK)/logs/asap7/spu_top/$(TOP_ECO5_VARIANT)/6_0_eco.log 2>&1
	$(call top_eco_retries,$(TOP_ECO5_RESULTS),$(TOP_ECO5_VARIANT))
	cp $(TOP_ECO5_RESULTS)/6_1_fill.sdc $(TOP_ECO5_RESULTS)/6_final.sdc
	$(TOP_DO) FLOW_VARIANT=$(TOP_ECO5_VARIANT) do-6_report do-gds

flow-top-synth-fresh:
	$(TOP_DO) clean_synth
	$(TOP_DO) synth

flow-top-place-fresh:
	$(MAKE) --no-print-directory -f flow/flow.mk $(TOP_WORK)/floorplan.mk
	$(TOP_DO) do-floorplan do-place

# HAND-OFF VIEWS
# The top's Liberty for each corner, LEF and netlist from its final database
# in functional mode, and its SDC as read in each mode at each corner, since the
# stream delays depend on the corner's clock arrival. handoff gathers these and
# the slice's views with both levels' GDS and SPEF in build/handoff.
TOP_VIEWS_DIR = $(FLOW_BUILD)/spu_top_views
HANDOFF = build/handoff
VIEW_MODES = func shift

.PHONY: build-top-views flow-top-views handoff flow-stage-lines

build-top-views: build-top
	$(STAGE) --stamp $(STAMPS)/top_views --inputs $(TOP_ECO5_RESULTS)/6_final.odb $(TOP_ECO5_RESULTS)/6_final.spef \
	  $(TOP_SETTINGS) $(SLICE_ABSTRACT)/spu_slice_*.lib flow/scripts/write_views.tcl \
	  --settings='$(VIEW_CORNERS) $(VIEW_MODES)' \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS_DIR)/spu_top_$(corner).lib \
	    $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS_DIR)/spu_top_$(mode)_$(corner).sdc)) -- \
	  $(MAKE) --no-print-directory -f flow/flow.mk flow-top-views

flow-top-views:
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO5_VARIANT) CORNERS=$$corner VIEW_MODE=$$mode VIEW_DB=6_final.odb \
	    VIEW_DIR=$(CURDIR)/$(TOP_VIEWS_DIR) VIEW_SPEF=$(CURDIR)/$(TOP_ECO5_RESULTS)/6_final.spef \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_views_$${mode}_$$corner || exit 1; \
	done; done

handoff: build-top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/spu_slice $(HANDOFF)/spu_top
	cp $(SLICE_ECO_RESULTS)/6_final.gds $(HANDOFF)/spu_slice/spu_slice.gds
	cp $(SLICE_ECO_RESULTS)/6_final.spef $(HANDOFF)/spu_slice/spu_slice.spef
	cp $(SLICE_VIEWS)/spu_slice.lef $(SLICE_VIEWS)/spu_slice.v $(SLICE_VIEWS)/spu_slice_*.lib $(HANDOFF)/spu_slice/
	cp constraints/spu_slice.sdc constraints/slice_budget.tcl $(HANDOFF)/spu_slice/
	cp $(TOP_ECO5_RESULTS)/6_final.gds $(HANDOFF)/spu_top/spu_top.gds
	cp $(TOP_ECO5_RESULTS)/6_final.spef $(HANDOFF)/spu_top/spu_top.spef
	cp $(TOP_VIEWS_DIR)/spu_top.lef $(TOP_VIEWS_DIR)/spu_top.v $(TOP_VIEWS_DIR)/spu_top_*.lib \
	  $(TOP_VIEWS_DIR)/spu_top_*.sdc $(HANDOFF)/spu_top/
	ls -l $(HANDOFF)/spu_slice $(HANDOFF)/spu_top

build-all: build-top-views

# Every stage command of the sign-off build and the hand-off must parse with
# the stage script's own parser and name inputs that exist, read from make -n
# with nothing built (flow/scripts/check_stage_lines.py). The check must also
# fail on a copy of this file with a stray input after a stage's --settings.
STAGE_LINES_BAD = build/stage_lines/flow_bad.mk
flow-stage-lines:
	$(PYTHON_EXE) flow/scripts/check_stage_lines.py --makefile flow/flow.mk --targets build-all handoff
	mkdir -p $(dir $(STAGE_LINES_BAD))
	sed "0,/--settings='\$$(SLICE_ECO1_SETTINGS) -threads \$$(SLICE_ECO_THREADS)'/s//& build\/stray.gds/" flow/flow.mk > $(STAGE_LINES_BAD)
	! cmp -s flow/flow.mk $(STAGE_LINES_BAD)
	if $(PYTHON_EXE) flow/scripts/check_stage_lines.py --makefile $(STAGE_LINES_BAD) --targets build-all handoff \
	  > $(dir $(STAGE_LINES_BAD))bad.log 2>&1; then cat $(dir $(STAGE_LINES_BAD))bad.log; echo "flow-stage-lines: the bad copy passed"; exit 1; fi
	grep -q 'MISS does not parse: --stamp build/flow/stamps/slice_eco1 ' $(dir $(STAGE_LINES_BAD))bad.log
	@echo "flow-stage-lines: every stage command parses; the bad copy fails on slice_eco1"
