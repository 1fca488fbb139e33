THREADS ?= 4

# four-state simulation from unknown: $(SIMULATE) rtl|netlist TOP FILE_LIST [PLUSARG...]
SIMULATE = THREADS=$(THREADS) sh tools/simulate.sh
