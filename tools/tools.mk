FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# synthesis: $(call SYNTHESIZE,DESIGN,OUT_DIR[,PACKAGE])
SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl $(1) $(2) $(3)

# equivalence: DESIGN NETLIST STAGES WORK_DIR
EQUIVALENCE = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) sh tools/equivalence.sh

# place and route under the stock flow
PNR_EXE = /usr/local/bin/laypnr
PNR = $(PNR_EXE) -exit

# laypnr's repair also buffers nets into and over hardened blocks against
# crosstalk, which no limit asks for and sign-off timing does not model. At
# the top that took 7,674 buffers after global routing, a sixth of its own
# power on the stream. The top's global-route hook sources this file; the
# PNR_AIM_PARTS variable did not reach the repair.
TOP_ROUTER_SETTINGS = $(abspath tools/router_top.tcl)
