export PLATFORM = asap7
export DESIGN_NAME = dcc_walker
export DESIGN_NICKNAME = dcc_walker

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
here := $(project)/flow/dcc_walker
slice_views := $(project)/build/flow/dcc_slice/final

# synthesis
export SYNTH_NETLIST_FILES = $(project)/build/flow/dcc_walker/synth/dcc_walker.v
export SDC_FILE = $(project)/constraints/dcc_walker.flow.sdc
export DESIGN_SDC = $(SDC_FILE)

# libraries
# The slices are hardened blocks, timed by the views written from their
# routed layout.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(slice_views)/dcc_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(slice_views)/dcc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(slice_views)/dcc_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(slice_views)/dcc_slice.gds

# floorplan
export PRE_FLOORPLAN_TCL = $(here)/outline.tcl
export FOOTPRINT_TCL = $(here)/pins.tcl
export POST_FLOORPLAN_TCL = $(project)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(here)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(project)/flow/tapcell.tcl
export PDN_TCL = $(here)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(project)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(here)/place_ports.tcl
export SCAN_CHAINS = clk 24 34 apb_pclk 35 35

# clock tree
export PRE_CTS_TCL = $(project)/tools/cts_estimates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(here)/clock.tcl
# 1 builds the slices' clock pins a branch of their own (slice_clock.tcl);
# 0 leaves them on the tree builder's leaves, as in release 1.0
export SLICE_CLOCK_BRANCH ?= 1
# The margin covers what the flow's hold misses: 4.0 ps to sign-off (T17
# against Q1) and the slices' own scan hops, which flat timing reads 3 ps
# below the slice's flow (T14), rounded up.
export HOLD_SLACK_MARGIN = 8
# Repair after the tree and after global route aims 25 ps past the period:
# without it, routing left one path of the order tracker's snoop compare at
# -9.67 ps, the router's detours on a long AND4x1 net (runs/top-route.rst).
export SETUP_SLACK_MARGIN = 25

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(project)/tools/route_estimates.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(here)/layer_rc.tcl
