EQUIVALENCE_DIR = build/equivalence
PLACED_DEF ?= build/flow_tile/placed.def
PLACED_STAGES ?= build/synth/sfu_tile/stages
PLACED_BUDGET_S ?= 300

.PHONY: equivalence-tile-placed equivalence-tile-placed-fault

# equivalence of the placed tile and its RTL, in functional mode
equivalence-tile-placed: $(PLACED_DEF)
	BUDGET_S=$(PLACED_BUDGET_S) $(EQUIVALENCE) sfu_tile $(PLACED_DEF) $(PLACED_STAGES) $(EQUIVALENCE_DIR)/sfu_tile_placed scan

# The same check on a copy of the layout whose first AND2 is an OR2 has to
# find the difference, so only exit status 1 passes here.
equivalence-tile-placed-fault: $(PLACED_DEF)
	mkdir -p $(EQUIVALENCE_DIR)
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(PLACED_DEF) > $(EQUIVALENCE_DIR)/sfu_tile_fault.def
	! cmp -s $(PLACED_DEF) $(EQUIVALENCE_DIR)/sfu_tile_fault.def
	status=0; \
	BUDGET_S=$(PLACED_BUDGET_S) $(EQUIVALENCE) sfu_tile $(EQUIVALENCE_DIR)/sfu_tile_fault.def $(PLACED_STAGES) \
	  $(EQUIVALENCE_DIR)/sfu_tile_fault scan > $(EQUIVALENCE_DIR)/sfu_tile_fault.log 2>&1 || status=$$?; \
	grep -h 'Verdict' $(EQUIVALENCE_DIR)/sfu_tile_fault/eqcheck.log || tail -5 $(EQUIVALENCE_DIR)/sfu_tile_fault.log; \
	test $$status -eq 1
