GRADE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(dir $(lastword $(MAKEFILE_LIST)))../sfu_top/config.mk

# The flops and the clock tree stay LVT, the first flavour named. Setup
# repair may swap logic to SLVT on the paths that miss 833 ps.
export ASAP7_USE_VT = LVT RVT SLVT

# SLVT is kept off paths with under 15 ps of hold slack at FF after the tree
# and after global routing.
export SLVT_HOLD_GUARD_PS = 15
export POST_CTS_TCL = $(GRADE_FLOW)/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(GRADE_FLOW)/post_global_route.tcl

# A steering register's scan-in load stays on the original, and the control
# fanout limit of 32 counts it. At 833 ps repair takes the buffers off these
# nets, so a copy is made beyond 31 other loads.
export CLONE_MAX_LOADS = 31
