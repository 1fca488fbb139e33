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

.PHONY: equivalence-tile-copies equivalence-tile-copies-fault

# equivalence of the trial layout with register copies, from reset
equivalence-tile-copies: $(TILE_COPIES)/placed.def
	BUDGET_S=$(PLACED_BUDGET_S) $(EQUIVALENCE) sfu_tile $< $(PLACED_STAGES) $(EQUIVALENCE_DIR)/sfu_tile_copies scan

# The first copy's D and SE pins change nets in a copy of that layout, so it
# loads a wrong value, and only exit status 1 passes here.
equivalence-tile-copies-fault: $(TILE_COPIES)/placed.def
	mkdir -p $(EQUIVALENCE_DIR)
	COPY=$$(grep -o -m1 '^[^ ]*_copy1[^ ]*' $(TILE_COPIES)/clone_tile.rpt) awk ' \
	  BEGIN { d = "( " ENVIRON["COPY"] " D )"; e = "( " ENVIRON["COPY"] " SE )" } \
	  (i = index($$0, d)) { $$0 = substr($$0, 1, i - 1) e substr($$0, i + length(d)) } \
	  !i && (i = index($$0, e)) { $$0 = substr($$0, 1, i - 1) d substr($$0, i + length(e)) } \
	  { print }' $< > $(EQUIVALENCE_DIR)/sfu_tile_copies_fault.def
	! cmp -s $< $(EQUIVALENCE_DIR)/sfu_tile_copies_fault.def
	status=0; \
	BUDGET_S=$(PLACED_BUDGET_S) $(EQUIVALENCE) sfu_tile $(EQUIVALENCE_DIR)/sfu_tile_copies_fault.def $(PLACED_STAGES) \
	  $(EQUIVALENCE_DIR)/sfu_tile_copies_fault scan > $(EQUIVALENCE_DIR)/sfu_tile_copies_fault.log 2>&1 || status=$$?; \
	grep -h 'Verdict' $(EQUIVALENCE_DIR)/sfu_tile_copies_fault/eqcheck.log || tail -5 $(EQUIVALENCE_DIR)/sfu_tile_copies_fault.log; \
	test $$status -eq 1
