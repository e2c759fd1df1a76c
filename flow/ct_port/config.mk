PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/ct_port
COMMON_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = ct_port
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(PROJECT_DIR)/rtl/lib/ct_pkg.sv \
                       $(PROJECT_DIR)/rtl/lib/ct_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/lib/ct_clock_mux.sv \
                       $(PROJECT_DIR)/rtl/lib/ct_reset_sync.sv \
                       $(PROJECT_DIR)/rtl/lib/ct_sync2.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/port/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ct_port.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_AREA = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_MIN_FLOPS = 8

# timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/parasitics.tcl

# floorplan
# The core width is a whole number of sites (0.054 um) and of M5 tracks
# (0.048 um). The height follows from the area.
export PORT_CORE_WIDTH = 174.96
export PORT_CORE_MARGIN = 0.54
export PORT_UTILIZATION = 58
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export CLOCK_PIN_WINDOW = 2
export PORT_PIN_PLAN = $(LEVEL_DIR)/pin_plan.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/io_placement.tcl
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PDN_PIN_LAYERS = M6
export MAX_ROUTING_LAYER = M6

# placement
# Repair keeps a fifth of the slew and capacitance limits in hand for the
# routed wires, which run longer than the estimates on long scan links.
export PLACE_DENSITY = 0.66
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
# high-fanout nets are split before the first repair (flow/ct_port/resize.tcl)
export PRE_RESIZE_TCL = $(LEVEL_DIR)/resize.tcl
export PORT_MAX_FANOUT = 32
export POST_RESIZE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl

# clock tree and the repair after it
export CONSTRAINTS_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export CTS_SHIFT_FEED_CELL = BUFx4_ASAP7_75t_SL
export CTS_LANE_DELAY_CELL = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_LANE_BALANCE_PS = 10
# Flat timing reads hold inside the partition a few picoseconds worse than the
# partition alone, and routing takes a few more, so repair keeps 15 ps in hand.
export HOLD_SLACK_MARGIN = 15

# reports
export SKIP_REPORT_METRICS = 1
