PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME = spu_top
export DESIGN_NICKNAME = spu_top
export PLATFORM = asap7
export NUM_CORES = 14
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# SLICE VIEWS
# The slice is a hardened block, read from its abstract once the slice flow has
# written one, and otherwise kept as a black box of its RTL ports.
SLICE_ABSTRACT ?= $(PROJECT_DIR)/build/flow/spu_slice_abstract
export SYNTH_BLACKBOXES = spu_slice
export ADDITIONAL_LEFS = $(wildcard $(SLICE_ABSTRACT)/spu_slice.lef)
SLICE_WC_LIB = $(wildcard $(SLICE_ABSTRACT)/spu_slice_WC.lib)
SLICE_BC_LIB = $(wildcard $(SLICE_ABSTRACT)/spu_slice_BC.lib)
SLICE_TC_LIB = $(wildcard $(SLICE_ABSTRACT)/spu_slice_TC.lib)
SLICE_GDS ?= $(PROJECT_DIR)/build/flow/spu_slice/results/asap7/spu_slice/eco/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))
# The slice's SRAM wrappers are among the RTL files, so the macros must be known
# to the front end even though every instance of them lies inside a black box.
SLICE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LIBS = $(SLICE_WC_LIB) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_WC_LIB) $(MACRO_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_BC_LIB) $(MACRO_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_TC_LIB) $(MACRO_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/spu_pkg.sv \
  $(filter-out %/spu_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/spu_top.sdc
export SPU_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1066.67
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The die and the slice slots come from top_floorplan.py and the slice abstract.
-include $(WORK_HOME)/floorplan.mk
export TOP_FLOORPLAN_TCL = $(WORK_HOME)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supply.tcl

# PLACEMENT
# Chain 0 and chains 10 to 105 run through the slices, so the top stitches only its own.
# Each of its chains keeps to the strip or to one margin, never across the slices.
export SCAN_PLAN = ring_clk 1 1 clk 8 2
export SCAN_REGIONS = strip margins
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_stations.tcl
# The strip's registers of each slice's ready and done stand at the strip's end
# on the slice's row (top_stations.tcl).
export TOP_ROW_ENDPOINTS = u_top_ctrl/ready_q u_top_ctrl/done_q
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_release.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY = 0.60
# Timing-driven global placement keeps the buffers of its own repair, and places
# them while the margins are still blocked, so a buffer on a station's output
# landed in the strip, 55 um west of its driver, on all 272 bits. Its repair is
# dropped; the repair after global placement puts them beside their nets.
export GPL_KEEP_OVERFLOW = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_legalize.tcl

# CLOCK TREE
# The trunk to the slices is built by hand before the tree, and the top's
# registers are delayed after it to meet the slices' own insertion, which their
# timing views give as the clock tree path of the clk pin.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts_top.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts_top.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list BUFx12f_ASAP7_75t_SL -sink_clustering_size 20 -sink_clustering_max_diameter 50
# Run 14 repaired hold with 20 ps in hand and passed sign-off's hold by 4.3 ps,
# but its hold buffers took 11.5% of the cell area against a limit under 10%.
# Repair now keeps 10 ps, and the ECO on the routed top (top_eco.tcl) repairs
# what the extraction of the routed top still shows, as it does for setup and
# slew. Margins of 30 ps on setup and 20% on slew and capacitance here (run 16)
# left 2,028 overflowing edges at global route, against none in run 14.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_grt_top.tcl
# The global router takes M7 over the slices as closed, like M1 to M6, and the
# margins still overflow at the fill stations. The run goes on with the overflow
# reported, so that repair and detailed routing can be judged. Whatever the
# detailed router leaves shows in its report and in sign-off.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 30
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_top.tcl
