export PLATFORM = asap7
export DESIGN_NAME = dcc_slice
export DESIGN_NICKNAME = dcc_slice

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
here := $(project)/flow/dcc_slice

# synthesis
export SYNTH_NETLIST_FILES = $(project)/build/flow/dcc_slice/synth/dcc_slice.v
export SDC_FILE = $(project)/constraints/dcc_slice.flow.sdc
export DESIGN_SDC = $(SDC_FILE)

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(here)/outline.tcl
export FOOTPRINT_TCL = $(here)/pins.tcl
export POST_FLOORPLAN_TCL = $(project)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(here)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(project)/flow/tapcell.tcl
export PDN_TCL = $(here)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(project)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(here)/place_ports.tcl
export SCAN_CHAINS = clk 0 5

# clock tree
export PRE_CTS_TCL = $(project)/tools/cts_estimates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(here)/clock.tcl
# The margin covers what the flow's hold misses: 1.4 ps to sign-off (R7
# against S16) and 3.2 ps to flat timing with the top (T14), rounded up.
export HOLD_SLACK_MARGIN = 6

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(project)/tools/route_estimates.tcl
export ROUTE_CAPACITY_TCL = $(here)/route_capacity.tcl
