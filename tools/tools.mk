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
