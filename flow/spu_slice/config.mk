PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME = spu_slice
export DESIGN_NICKNAME = spu_slice
export PLATFORM = asap7
# The slice's stages run at 14 threads, the whole machine but one core, since
# its detailed route runs before the top needs more than its early stages.
export NUM_CORES = 14
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# MACROS
SLICE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. The macros have one view, listed in both corners.
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/spu_pkg.sv \
  $(filter-out %/spu_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/spu_slice.sdc
export SPU_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1066.67
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The core, macro slots and halos come from slice_floorplan.py after synthesis.
-include $(WORK_HOME)/floorplan.mk
export SLICE_FLOORPLAN_TCL = $(WORK_HOME)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_slice.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supply.tcl

# PLACEMENT
export SCAN_PLAN = ring_clk 1 0 clk 12 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_checks.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export PLACE_DENSITY = 0.60

# CLOCK TREE
# Port budgets follow the built tree, so the SDC is read again after it. The tree
# is built in SLVT to bring its insertion at SS toward the slice's 300 ps.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list BUFx12f_ASAP7_75t_SL -sink_clustering_size 30 -sink_clustering_max_diameter 60
export HOLD_SLACK_MARGIN = 5

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
