# Slice flow settings

export DESIGN_NAME = lpm_slice
export DESIGN_NICKNAME = lpm_slice
export PLATFORM = asap7

FLOW_SETTINGS := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_COMMON := $(abspath $(FLOW_SETTINGS)/../common)
FLOW_LEVEL := $(abspath $(FLOW_SETTINGS))
REPO_ROOT := $(abspath $(FLOW_SETTINGS)/../..)

# Synthesis and constraints
export SDC_FILE = $(REPO_ROOT)/constraints/lpm_slice_func.sdc
# Leave scan enable free in the flow, so that it gets a buffer tree and hold repair
export LPM_SCAN_FREE = 1
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
# Five facing pairs of 16.72 um macros around 8 um channels across the width,
# a 70.2 um logic band below the macros, a 7.8 um strip above them and a 6.72 um
# strip between the rows, where buffers can reach the upper row's pins.
# The core stops 1.08 um short of the north and south edges, so that the M5
# straps end before the M5 pins there.
export DIE_AREA = 0 0 208.008 254.88
export CORE_AREA = 0 1.08 208.008 253.8
export LPM_MACRO_CHANNEL = 8
export LPM_ROW_GAP = 6.72
export LPM_NORTH_STRIP = 7.8
export FOOTPRINT_TCL = $(FLOW_LEVEL)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/macros.tcl
export MACRO_PLACE_HALO = 4 2
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_LEVEL)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_LEVEL)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1]
export SCAN_EXCLUDE =

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Hold margin in ps, the units of the ASAP7 libraries, for the 4 to 6 ps that flat
# timing adds and the 3 to 4 ps that detailed routing takes
export HOLD_SLACK_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(FLOW_LEVEL)/repair.tcl
export PRE_RESIZE_TCL = $(FLOW_LEVEL)/repair.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_LEVEL)/repair.tcl
# SLVT cells with slack go back to LVT after the placement's repair and after
# global routing's, to hold the share under 32% (doc/spec.rst, Clock gating)
export LPM_FLOW_COMMON = $(FLOW_COMMON)
export LPM_FLOW_LEVEL = $(FLOW_LEVEL)
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_LEVEL)/post_place_repair.tcl
export SKIP_REPORT_METRICS = 0

# Clock tree
# Skew is bounded, or the tree builder spends it on setup. With the bound it
# also balances the SRAM clock pins against the registers. Clusters of up to
# 40 sinks within 40 um take the tree to six levels; with the builder's own
# clusters it had seven and reached the registers 22 to 30 ps later (202 to
# 238 ps, trial of 1.2's slice).
export LPM_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_LEVEL)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -sink_clustering_size 40 \
  -sink_clustering_max_diameter 40 \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_LEVEL)/post_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL)/post_global_route.tcl

# Floorplan check
export CHECK_UTILIZATION = 62 2
export CHECK_MACRO_ORIENTATIONS = N FN
export CHECK_CHANNEL = 8 8
export CHECK_SUPPLY_LAYER = M6
export CHECK_PINS = lookup_*:north:0.4-0.6 bank_req_*:south:0.9-1 bank_grant:south:0.9-1 clk:south:0.45-0.55 *:south
