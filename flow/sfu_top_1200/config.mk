include $(dir $(lastword $(MAKEFILE_LIST)))../sfu_top/config.mk

# The flops and the clock tree stay LVT, the first flavour named. Setup
# repair may swap logic to SLVT on the paths that miss 833 ps.
export ASAP7_USE_VT = LVT RVT SLVT
