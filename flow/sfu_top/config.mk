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
# The IN and OUT registers stand next to their pins, so ports get no buffer.
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_TOP_DIR)/resize.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# run
export NUM_CORES = 4
export OR_SEED = 4242
