export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = pcs_tile
export DESIGN_NICKNAME = pcs_tile

LANE_DIR = $(PROJECT_DIR)/build/pcs_lane
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_32x46.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(PROJECT_DIR)/constraints/pcs_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDITIONAL_LEFS = $(LANE_DIR)/pcs_lane.lef $(SRAM_LEF)
export ADDITIONAL_LIBS = $(LANE_DIR)/pcs_lane_slow.lib $(SRAM_LIB)

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_DIR)/pcs_lane_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_DIR)/pcs_lane_fast.lib $(SRAM_LIB)

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/tile_size.tcl
export TILE_STRIP = $(PROJECT_DIR)/build/pcs_tile/strip.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/tile_macros.tcl
# the port and relay registers that the floorplan places beside their pins (flow/scripts/tile_port_registers.tcl)
export PCS_PLACED_REGISTERS = $(PROJECT_DIR)/build/pcs_tile/placed_registers.txt
# rows stop 4 um short of every macro, so the 8 um channels between lanes hold no cells
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/tile_pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/tile_post_pdn.tcl
export UNTIMED_INPUTS = core_rst_n cfg_rst_n scan_clk core_clk cfg_clk \
  $(foreach lane,0 1 2 3 4 5 6 7,rx_rst_n$(lane) tx_rst_n$(lane) rx_clk$(lane) tx_clk$(lane))
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/post_global_place.tcl
export SCAN_CHAINS = core_clk {32 33} cfg_clk 34
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/resize_tile.tcl
# no wire longer than this between repeaters, in um: a BUFx2 on 231 um of M6 bus read 403 ps of slew at SS,
# and the resizer's own delay-optimal spacing is 173 um
export PCS_MAX_WIRE_LENGTH = 170
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/post_detail_place.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
# trunks to the lanes and to the top's clock muxes are placed by script, and the tree builder works only below the muxes
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/trunk_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/trunk_post_cts.tcl
export PCS_SDC = $(PROJECT_DIR)/constraints/pcs_tile_flow.sdc
# hold margin of the tree stage's repair on placement parasitics, in ps: 20, above global route's 15, since a
# hold buffer costs about 0.02 s here and 0.3 to 0.55 s in the repair on global-route parasitics; at 10,
# global route's repair began with 4,732 endpoints under its margin and spent its whole budget, 3,082 buffers
# in 1,690 s, leaving 2,380 under it; at 20 this stage adds 10,208 buffers in 241 s (it leaves some
# endpoints short, RSZ-0064), and global route's repair begins with 587 and ends with none under its margin,
# 901 buffers in 292 s (development run, run record Release 1.1, third release run)
export HOLD_SLACK_MARGIN = 20
# slew margin of a design-rule repair on placement parasitics ahead of the tree stage's timing repair, in
# percent of the 320 ps limit, the same as global route's: it adds 1,247 buffers in 632 nets, and global
# route's design-rule repair then finds 598 slew misses instead of 1,248 and takes 203 s instead of 690 s
export PCS_CTS_SLEW_MARGIN = 50
# register clock pins that the leaf balancing may load onto one BUFx12: with no cap, a leaf of 108 pins
# read 130 ps of clock slew at TT against 60 ps, and a cap of 24 kept every leaf of the routed tile under it
export PCS_LEAF_PINS = 24

# global route
# the global-route tree report sees only the top's own registers, so it gives no verdict
export PCS_TREE_LIMITS = core_clk - - cfg_clk - -
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/grt_repair.tcl
# hold margin of the repair on global-route parasitics, in ps, in both modes, since the flow constraints
# hold shift mode's port budgets too: the routed tile's extracted hold came out up to 12.8 ps below the
# estimate on the transmit port paths, and 24.5 ps on paths out of the lanes, of which about 25 ps was the
# change from the lane's tree-stage views to its routed views, which the tile now reads from its tree on
export PCS_GRT_HOLD_MARGIN = 15
# hold buffers that one repair may add, in percent of the instances: the shift-mode port paths, first
# repaired on the routed tile with 618 buffers, are now repaired here as well; 3% (1,849 buffers) ran out
# with the worst endpoint at +3.1 ps and endpoints still under the margin, of which transmit port paths came
# out of routing at -2.6 ps, and 5% ran out too while the tree stage's margin was 10 ps; with its margin
# at 20 ps, the repair here ends well inside the budget
export PCS_HOLD_BUFFER_PERCENT = 5
# setup margin of the repair on global-route parasitics, in ps: with a margin of 0 every path estimated
# +0.7 ps or more here, and the routed tile read -19.9 ps on the decoder's syndrome inputs, whose capture
# clock came out 52 ps ahead of the launch clock; the sizing repair on the routed tile then cost a second detailed route
export PCS_GRT_SETUP_MARGIN = 25
# slew margin of the design-rule repair on global-route parasitics, in percent of the 320 ps limit: a BUFx2
# driving a lane input over about 220 um of M6 estimated 201 ps and extracted 403 ps, twice the estimate
export PCS_GRT_SLEW_MARGIN = 50
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# eco
# the ECO and the final reports time the lanes by the routed lane's views (stage.sh sets PCS_LANE_VIEWS):
# their clock-to-output is 25 to 48 ps shorter than the tree-stage views that the tile's trees were
# balanced to, which takes about 25 ps of hold from the paths out of the lanes at FF
ifeq ($(PCS_LANE_VIEWS),1)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_DIR)/views/pcs_lane_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_DIR)/views/pcs_lane_fast.lib $(SRAM_LIB)
export ADDITIONAL_LIBS = $(LANE_DIR)/views/pcs_lane_slow.lib $(SRAM_LIB)
endif
# hold buffers on extracted parasitics; any added cell sends the whole tile through detailed routing
# again, which moved repaired input-port paths by up to 12.8 ps, so in shift mode, where the transmit
# ports meet skid registers on late leaves, those ports get 15 ps more (flow/scripts/eco_tile.tcl); a
# 20 ps margin everywhere was stopped after 5,960 rows of the repair's table (+0.7% area), its worst
# endpoint held at 7.1 ps by setup while the rows went on through the other endpoints
export PCS_ECO_HOLD_MARGIN = 5
# setup margin of the sizing repair on the routed database, in ps, where the routed level misses setup
export PCS_ECO_SETUP_MARGIN = 10
export PCS_ECO_PORT_MARGIN = 15
export PCS_ECO_BUFFER_PERCENT = 2

# final
# the stock final report's drop analysis is left out: it feeds the grid over every top strap, which the
# sign-off's drop check replaces with the bump sources, and nothing of the project reads it; on the tile
# it took about 150 s of the final stage (run record Release 1.1, third release run)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# the lane's routed layout goes into the tile's; the SRAM model has no layout
export ADDITIONAL_GDS = $(LANE_DIR)/6_final.gds
export GDS_ALLOW_EMPTY = fakeram_32x46
