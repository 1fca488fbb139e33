SHELL := /bin/bash

include flow/flow.mk
include tools/equivalence.mk
include scripts/sim_checks.mk
include scripts/checks/checks.mk
include flow/sfu_top/top.mk

SIGNOFF_JOBS ?= 4

PHONY_CHECKS = check-reset-fanout
.PHONY: $(PHONY_CHECKS) signoff signoff-top all test model cases check-cases model-accuracy bench bench-top bench-tile mutants early-top signoff

all: cases synth-tile synth-top place-tile

# reference model
model:
	$(MAKE) -C model all

cases:
	$(MAKE) -C model cases

check-cases:
	$(MAKE) -C model check-cases

model-accuracy:
	$(MAKE) -C model accuracy

# testbench on the RTL, through the sign-off command
bench: bench-top bench-tile

bench-top:
	signoff run signoff/sfu_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff/sfu_top.bench

bench-tile:
	signoff run signoff/sfu_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/sfu_tile.bench

mutants:
	signoff run signoff/sfu_top.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/sfu_top.mutants

# constraints of the synthesized top
early-top: synth-top
	signoff run signoff/sfu_top.toml -j $(SIGNOFF_JOBS) --early $(SYNTH_DIR)/sfu_top/sfu_top.v --out build/signoff/sfu_top.early

# the asynchronously asserted reset reaches only the pin gates
check-reset-fanout: synth-top
	mkdir -p build
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(SYNTH_DIR)/sfu_top/sfu_top.v DESIGN=sfu_top \
	  sta -no_init -exit scripts/check_reset_fanout.tcl > build/check_reset_fanout.log 2>&1 || { tail -5 build/check_reset_fanout.log; exit 1; }
	tail -3 build/check_reset_fanout.log

# every level from a clean checkout to GDS, the sign-off command at each
# level, then the project's own checks on the final layouts
signoff-top: finish-top
	signoff run signoff/sfu_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/sfu_top

SIGNOFF_STEPS = signoff-tile signoff-top scan-shift-tile scan-shift-top reset-xcheck check-reset-fanout \
	check-floorplan-tile check-floorplan-top own-checks

signoff:
	$(MAKE) final-tile views-tile finish-top
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps that failed:$$failed"; exit 1; fi

# what CI runs on every landing
test: check-cases bench mutants synth-tile equivalence-tile place-tile equivalence-tile-placed equivalence-tile-placed-fault check-floorplan-tile early-tile early-top check-reset-fanout reset-xcheck reset-xcheck-fault scan-shift-tile scan-shift-fault
