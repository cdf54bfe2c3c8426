# Top-level layout settings

export DESIGN_NAME = lpm_top
export DESIGN_NICKNAME = lpm_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD_DIR ?= $(PROJECT_DIR)/build/lpm_top
SLICE_VIEWS ?= $(PROJECT_DIR)/build/lpm_slice/views

# Slice views
export SLICE_LEF = $(SLICE_VIEWS)/lpm_slice.lef
export ADDITIONAL_LEFS += $(SLICE_LEF)
export ADDITIONAL_LIBS += $(SLICE_VIEWS)/lpm_slice_slow.lib

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/lpm_top_func.sdc
export TOP_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Take the slice's tap cell, so that every n-well of the die is tied by one
# tap master whether it lies in a slice or at the top
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/lpm_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/lpm_slice_fast.lib

# Floorplan from the slice outline
TOP_PLAN_MK := $(TOP_BUILD_DIR)/floorplan.mk
TOP_PLAN_LOG := $(shell mkdir -p $(TOP_BUILD_DIR) && python3 $(TOP_FLOW_DIR)/floorplan.py --lef $(SLICE_LEF) --out $(TOP_PLAN_MK))
ifneq ($(.SHELLSTATUS),0)
  $(error floorplan.py failed on $(SLICE_LEF))
endif
include $(TOP_PLAN_MK)

export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/place_slices.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Every signal pin at release 1.0's position, placed after the power grid
# as in 1.0, so that the grid keeps 1.0's straps at the pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# Scan chains by clock, synchronizers left out
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk:scan_in[16]:scan_out[16] clk:scan_in[17]:scan_out[17] pclk:scan_in[18]:scan_out[18]
export SCAN_EXCLUDE = *u_*sync.* *u_core_to_apb.* *u_apb_to_core.*

# Clock tree: the core clock's trunk and H-tree are placed by script, and the
# tree builder works below the eight taps and on the APB clock. Its buffers
# are SLVT, as in the slice's tree, so that the top's registers and the
# slices' keep their offset from the slow corner to the fast one. Skew is
# bounded at 30 ps, since without a bound the builder delays registers on
# purpose, which spread the top's registers over 131 ps (run T9).
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -clk_nets {clk_tap_0_out clk_tap_1_out clk_tap_2_out clk_tap_3_out clk_tap_4_out clk_tap_5_out clk_tap_6_out clk_tap_7_out pclk} \
  -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export LPM_FLOW_COMMON = $(PROJECT_DIR)/flow/common
export LPM_SLICE_LIB = $(SLICE_VIEWS)/lpm_slice_slow.lib

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_layers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Floorplan check: slices, pins above and below their slices, the rest west
export CHECK_UTILIZATION = 72 2
export CHECK_MACRO_ORIENTATIONS = N FN FS S
# Widest channel between neighbouring slices (requirements: at most 12 um)
export CHECK_MACRO_GAP = lpm_slice 12
export CHECK_SUPPLY_LAYER = M9
export CHECK_PINS = lookup0_*:north:0.10-0.16 lookup1_*:north:0.35-0.41 lookup2_*:north:0.59-0.65 lookup3_*:north:0.84-0.90 lookup4_*:south:0.10-0.16 lookup5_*:south:0.35-0.41 lookup6_*:south:0.59-0.65 lookup7_*:south:0.84-0.90 clk:west:0-0.01 *:west:0.39-0.61

# Placement
export PLACE_DENSITY = 0.30
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Repair hold to 15 ps at both corners. A path into a slice reads 4 to 6 ps
# less hold slack flat than through the slice's view.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS ?= 0
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/repair.tcl
