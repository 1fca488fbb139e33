export DESIGN_NAME = sfu_tile
export PLATFORM = asap7

TILE_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_HOME := $(abspath $(TILE_FLOW)/../..)

# synthesis is run beforehand
export SYNTH_NETLIST_FILES ?= $(PROJECT_HOME)/build/synth/sfu_tile/sfu_tile.v
export SDC_FILE = $(PROJECT_HOME)/constraints/sfu_tile.sdc
export PROJECT_SDC = $(SDC_FILE)

# corners and threshold voltages
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT = LVT RVT

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_HOME)/flow/sfu_tile/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_HOME)/flow/sfu_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_HOME)/flow/common/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PROJECT_HOME)/flow/sfu_tile/pdn.tcl

# placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(PROJECT_HOME)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_HOME)/flow/sfu_tile/post_place.tcl
# Steering registers that placed timing may clone: the class bits of each
# operand group, the valid bit, the table-half selects and the lane and
# transcendental stage bits.
export CLONE_REGISTERS = ^t1_interp ^t1_valid ^t1_half ^t[2-5]_lane ^t[2-5]_trans ^t[67]_format
export CLONE_MIN_LOADS = 4
export CLONE_MAX_LOADS = 32
export CLONE_SLACK_WINDOW = 25
export CLONE_CLUSTER_GAP = 15

# clock tree
# The SDC is read again after the tree is built, so that port budgets count
# from the mean clock arrival, and timing is repaired only then.
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/sfu_tile/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_HOME)/flow/sfu_tile/post_cts.tcl
# Every stage from T2 to T8 carries enough logic to be built to the period,
# so an ordinary margin leaves them within 24 ps of each other on the routed
# tile. At 90 ps the heavy stages were sped up beyond need to meet the light
# ones, which no longer lag.
export SETUP_SLACK_MARGIN = 10
# Hold inside a tile reads a few ps worse in flat timing than in the tile
# alone, so the tile keeps 10 ps in hand at both corners.
export HOLD_SLACK_MARGIN = 10

export OR_SEED = 1
export NUM_CORES = 4
