PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/skara_ct
COMMON_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = skara_ct
export PLATFORM = asap7

# partition and SRAM views
PORT_VIEWS ?= $(PROJECT_DIR)/build/ct_port/abstract
SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(PORT_VIEWS)/ct_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PORT_VIEWS)/ct_port_slow.lib

# synthesis
# ct_port and the SRAM are read from their Liberty, so synthesis keeps them as
# black boxes. Every module keeps its hierarchy, so that the floorplan scripts
# find the regional gates and the SRAM pairs by name.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/lib/ct_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/lib/ct_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv))) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                       $(PROJECT_DIR)/rtl/skara_ct.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/skara_ct.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_AREA = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_MIN_FLOPS = 8

# timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/ct_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/ct_port_fast.lib
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/parasitics.tcl

# floorplan
export TOP_UTILIZATION = 52
export TOP_ASPECT_RATIO = 1.5
# core of the outline fixed at RTL freeze (52% of the netlist of 55a3152)
export TOP_CORE_SIZE = 406.944 271.080
export TOP_CORE_MARGIN = 2.16
export PORT_EDGE_GAP = 4.32
export SRAM_CHANNEL_WIDTH = 11.88
export SRAM_MID_CHANNEL = 8.1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(LEVEL_DIR)/trunk.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/feeds.tcl
export MAX_ROUTING_LAYER = M7

# placement
# Routability-driven placement is off. Its congestion estimate took a quarter
# of the tiles as overflowed, with only M7 free above the partitions, and its
# cell inflation then kept the placer from converging. Congestion is judged
# at global route instead.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
# inputs that the flow's SDC holds by case analysis get a port buffer, and
# the net behind it a repair of its own
export CASE_HELD_INPUTS = scan_mode
export CASE_HELD_BUFFER = BUFx4_ASAP7_75t_L
export PRE_RESIZE_TCL = $(LEVEL_DIR)/resize.tcl
export POST_RESIZE_TCL = $(LEVEL_DIR)/post_resize.tcl
# Repair aims 25% under the slew limit. The repair after global routing met
# the limit, and the routed layout then read up to 448 ps at SS (limit 320)
# on 259 pins, among them the 84 loads of one INVx4 in u_pair_port1 that no
# repair had flagged.
export SLEW_MARGIN = 25
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl

# clock tree and the repair after it
export CONSTRAINTS_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export CTS_TRUNK_CELL = BUFx12f_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
# subtrees are delayed to within 10 ps of the latest, and one whose registers
# spread over 40 ps is split into the subtrees below it
export CTS_BALANCE_CELL = BUFx2_ASAP7_75t_L
export CTS_BALANCE_PS = 10
export CTS_SPLIT_PS = 40
export CTS_MAX_WIRE_UM = 60
# leaf clusters, and how far the port flops' subtrees lead the others
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25
export CTS_PORT_LEAD_PS = 10
export CTS_PORT_TAP_REACH_UM = 60
# hold repair may use the kit's delay cells, which the platform bars
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# the SRAM's 50 ps hold, 8 ps of uncertainty and about 10 ps of derate, less
# the launching flop's 26 ps clock to output, all at the fast corner
export CTS_SRAM_OFFSET_PS = 45
# delay of the SRAM clock buffer at the fast corner
export CTS_SRAM_BUFFER_PS = 20
export HOLD_SLACK_MARGIN = 10
# shift hold is repaired in a session of its own, and nothing repairs it later
export SHIFT_HOLD_MARGIN = 15

# routing and the final layout
# The repair that follows global routing runs. On the first tree it stalled
# in hold repair (2,815 endpoints, the worst at -265 ps, after 30 extra
# passes of congestion), and the run without it read -87 ps of hold at FF on
# 546 endpoints at global route: the tree's leaf nets, which the router keeps
# on M1 to M3 like signal nets while the tree was balanced with M5 wire, clock
# some registers up to 140 ps after their neighbours
# (runs/skara_ct/tree_r3.rst). Only global-route parasitics show that skew.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
# hold margin of the repair round on the routed layout
# The round repairs hold on the parasitics extracted before its own
# incremental detailed route, which changes them. On r8 it left
# u_memory/u_pair_port2/chain_data[200] at +2.1 ps (margin 2), and the
# shift-mode step's extraction of the rerouted layout read -0.5 ps there in
# both modes at FF. Each new cell is a risk for the incremental detailed
# route (DRT-1231 on the third routed run with 38 new cells at a margin of
# 5 ps); since 050675b a stopped route runs again with the signal nets
# routed again.
export ECO_HOLD_MARGIN = 5
# The round mends what it can by swapping cells to the faster flavour, which
# keeps every wire, and the rest by its routed repair (new buffers, an
# incremental detailed route). That repair stopped on the third routed run's
# layout four times, with 38 down to 7 new cells, seven minutes into its
# detailed route with DRT-1231 on the scan enable pin of
# u_scheduler/reset_count[0], a flop that no repair touched.
# With the flop's own pin access (ECO_ACCESS_CELLS) the routed repair
# finished: seven new cells, 1,425 markers after its first pass and none
# after its last.
export ECO_ROUTED_REPAIR = 1
export ECO_ACCESS_CELLS = u_scheduler/reset_count\[0\]$$_SDFFE_PN0P_
# a flop far from its leaf goes onto a nearer leaf if its clock pin reads
# more than this at the slow corner (sign-off's limit is 60 ps at TT)
export ECO_CLOCK_SLEW_PS = 60
# core_clk skew that the round's tree balance on the routed layout aims at
# (clock_rebalance.tcl): a chain of the tree stage's delay buffers whose
# registers reach later than the earliest register plus this gives up
# buffers. Sign-off's limit is 100 ps; 80 leaves room for the partitions'
# registers in the flat figure.
export ECO_CLOCK_SKEW_PS = 80
# hold margin of the shift-mode step after the round
# Its extraction read the shift-mode hold of ingest_data[24] to
# u_ingest/word_data[24] at FF as +9.3 ps, where sign-off read -0.006 ps, on
# the third routed run's repaired layout.
export ECO_SHIFT_HOLD_MARGIN = 10
PORT_GDS ?= $(PROJECT_DIR)/build/ct_port/results/asap7/ct_port/base/6_final.gds
export ADDITIONAL_GDS = $(PORT_GDS)

# reports
export SKIP_REPORT_METRICS = 1
