export DESIGN_NAME = sfu_top
export DESIGN_NICKNAME = sfu_top
export PLATFORM = asap7
export FLOW_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# libraries
# ASAP7_USE_VT follows the synthesis libraries. Both corners carry the tile's
# and the SRAM's views, and the SRAM has only its typical view.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(SRAM_LIB)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export PROJECT_SDC = $(SDC_FILE)

# floorplan
# The die is 480 by 192 um. The core keeps 1.08 um from each edge and ends on
# whole sites and rows.
export DIE_AREA = 0 0 480 192
export CORE_AREA = 1.08 1.08 478.98 190.89
export FOOTPRINT_TCL = $(FLOW_TOP_DIR)/pins.tcl
export PIN_ORDER_FILE ?= $(WORK_HOME)/sfu_top_pin_order.csv
export MACRO_PLACEMENT_TCL = $(FLOW_TOP_DIR)/macros.tcl
# The macro placer would keep cells 10 um off the fixed macros, and with them
# the feeder off the SRAM's pins. The rows stop 2 um short of every macro.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_TOP_DIR)/rows.tcl
export PDN_TCL = $(FLOW_TOP_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TOP_DIR)/../common/scan_swap.tcl

# placement
# Every switching port meets a buffer and nothing else, as sign-off asks.
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_TOP_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_TOP_DIR)/post_place.tcl
# Steering registers that placed timing may clone: the issue logic's slot,
# class and valid copies and its quarter counter, and each feeder's opcode
# class, tile class and tile valid registers.
export CLONE_REGISTERS = ^u_issue\.slot_ ^u_issue\.(ready|active|interp|quarter|grant|command_slot)_q \
	^u_issue\.warp_(valid|interp)_q ^u_issue\.(group|lane)_(interp|transcendental)_q \
	^u_feeder_[0-7]\.in_(reciprocal|root|logarithm|exponential|sine|cosine|reserved)_q \
	^u_feeder_[0-7]\.tile_(valid|interp)_q ^u_collector\.valid_q
export CLONE_MIN_LOADS = 4
export CLONE_MAX_LOADS = 32
export CLONE_SLACK_WINDOW = 25
export CLONE_CLUSTER_GAP = 15

# clock tree
# The trunk, the balanced branches and the taps are placed by hand before the
# tree builder grows the trees under the taps. The SDC is read again after
# the tree is built, so that port budgets count from the mean clock arrival,
# and timing is repaired only then.
export LAYER_PARASITICS_FILE = $(FLOW_TOP_DIR)/parasitics.tcl
export PRE_CTS_TCL = $(FLOW_TOP_DIR)/clock_tree.tcl
# The tree is built of LVT buffers alone, as is the tile's, so that its delay
# tracks the tile's insertion delay from corner to corner. The weakest sizes
# are left out because their delay swings with the load that later steps add.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
	BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_TOP_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TOP_DIR)/pre_global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# finishing
# The SRAM has no layout in the kit, and the tile has none until its own flow
# has routed it.
export PRE_FINAL_REPORT_TCL = $(FLOW_TOP_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x128$(if $(TILE_GDS),,|sfu_tile)

# run
export NUM_CORES = 4
export OR_SEED = 4242
