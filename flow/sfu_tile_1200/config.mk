include $(dir $(lastword $(MAKEFILE_LIST)))../sfu_tile/config.mk

# The flops and the clock tree stay LVT, the first flavour named, so that the
# tile's insertion delay and clock-to-output follow the base grade's. Setup
# repair may swap logic to SLVT on the paths that miss 833 ps.
export ASAP7_USE_VT = LVT RVT SLVT
