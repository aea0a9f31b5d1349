export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = pcs_lane
export DESIGN_NICKNAME = pcs_lane

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(PROJECT_DIR)/constraints/pcs_lane_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1.435
export CORE_MARGIN = 1.0
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/lane_pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/lane_pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/check_grid.tcl
export UNTIMED_INPUTS = rx_rst_n tx_rst_n scan_clk core_clk rx_clk tx_clk
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/post_global_place.tcl
export SCAN_CHAINS = core_clk {0 1} rx_clk 2 tx_clk 3
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/post_detail_place.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
# slvt buffers take about 15% off the tree's insertion, for the core's 250 ps share
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export PCS_SDC = $(PROJECT_DIR)/constraints/pcs_lane_flow.sdc
export HOLD_SLACK_MARGIN = 10
# insertion and skew limits in ps for the tree reports
export PCS_TREE_LIMITS = core_clk 250 80 rx_clk 350 80 tx_clk 350 80

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/post_global_route.tcl
# hold margin of the repair on global-route parasitics, in ps, in both modes, since the flow constraints
# hold shift mode's port budgets too: the routed lane's extracted func hold came out 10.8 ps below a 10 ps
# margin (release 1.0) and 14.8 ps below a 15 ps one, which routed with no miss (+0.2 ps func, +0.6 ps
# shift); a 20 ps margin took 3,800 hold buffers in place of 1,709 and still left a scan path at -0.6 ps
export PCS_GRT_HOLD_MARGIN = 15
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# eco
# hold margin of the repair on the routed database, in ps, and the hold buffers it may add, in percent of the instances
export PCS_ECO_HOLD_MARGIN = 5
# setup margin of the sizing repair on the routed database, in ps, where the routed level misses setup
export PCS_ECO_SETUP_MARGIN = 10
export PCS_ECO_BUFFER_PERCENT = 1.5

# final
# the stock final report's drop analysis is left out: it feeds the grid over every top strap, which the
# sign-off's drop check replaces with the bump sources, and nothing of the project reads it; on the tile
# it took about 150 s of the final stage (run record Release 1.1, third release run)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# abstract
# a view a corner, the typical one for sign-off
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
