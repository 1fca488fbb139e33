EQUIVALENCE_DIR ?= build/equivalence
PLACED_DEF ?= $(TILE_WORK)/placed.def
PLACED_STAGES ?= $(SYNTH_DIR)/sfu_tile/stages
PLACED_BUDGET_S ?= 300
TOP_CLONED_BUDGET_S ?= 1200

.PHONY: equivalence-tile-placed equivalence-tile-placed-fault

# equivalence of the placed tile and its RTL, in functional mode
equivalence-tile-placed: $(PLACED_DEF)
	BUDGET_S=$(PLACED_BUDGET_S) $(EQUIVALENCE) sfu_tile $(PLACED_DEF) $(PLACED_STAGES) $(EQUIVALENCE_DIR)/sfu_tile_placed scan

# The same check on a copy of the layout whose first AND2 is an OR2 has to
# find the difference, so only exit status 1 passes here. An AND2 that drives
# a clock gate's enable is passed over: an OR2 there only opens the gate more
# often, which changes no output.
equivalence-tile-placed-fault: $(PLACED_DEF)
	mkdir -p $(EQUIVALENCE_DIR)
	awk '/ ENA \)/ { for (i = 2; i <= NF; i++) if ($$i == "Y") print $$(i - 1) }' $(PLACED_DEF) \
	  > $(EQUIVALENCE_DIR)/sfu_tile_fault.enables
	awk 'FNR == NR { enable[$$1] = 1; next } \
	  !done && $$1 == "-" && $$3 == "AND2x2_ASAP7_75t_R" && !($$2 in enable) { sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R"); done = 1 } \
	  { print }' $(EQUIVALENCE_DIR)/sfu_tile_fault.enables $(PLACED_DEF) > $(EQUIVALENCE_DIR)/sfu_tile_fault.def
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

.PHONY: equivalence-top-cloned equivalence-top-cloned-fault

TOP_CLONED_MACROS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_LEF)
TOP_UNCLONED_DEF = $(TOP_RESULTS)/3_4_place_resized.def
TOP_CLONED_DEF = $(TOP_RESULTS)/3_place.def

# The placed top is proved in two links: the layout before the register
# copies against the RTL, then the layout with them against that one, each
# copy mapped to its original. The copies are made after the detailed
# placement, which changes no net, so the resized placement holds the
# netlist that they start from. The layouts are tested in the recipe rather
# than made prerequisites, since flow/sfu_top/top.mk, which sets
# TOP_RESULTS, is read after this file. The proof runs where the top was
# synthesized, whose RTL is the reference.
equivalence-top-cloned:
	test -f $(TOP_UNCLONED_DEF)
	test -f $(TOP_CLONED_DEF)
	cd $(SYNTH_TOP_SOURCE) && MACRO_LEFS="$(TOP_CLONED_MACROS)" BUDGET_S=$(TOP_CLONED_BUDGET_S) $(EQUIVALENCE) sfu_top \
	  $(TOP_UNCLONED_DEF) $(SYNTH_DIR)/sfu_top/stages $(EQUIVALENCE_DIR)/top_uncloned scan
	cd $(SYNTH_TOP_SOURCE) && GOLDEN=$(TOP_UNCLONED_DEF) MACRO_LEFS="$(TOP_CLONED_MACROS)" BUDGET_S=$(TOP_CLONED_BUDGET_S) \
	  $(EQUIVALENCE) sfu_top $(TOP_CLONED_DEF) $(SYNTH_DIR)/sfu_top/stages $(EQUIVALENCE_DIR)/top_cloned scan

# The first copy's D and SE pins change nets in a copy of the placed top, so
# it loads its scan input or a 0. Only the second link reads the copies, and
# it has to end with the verdict of a difference (exit status 1).
equivalence-top-cloned-fault:
	test -f $(TOP_UNCLONED_DEF)
	test -f $(TOP_CLONED_DEF)
	mkdir -p $(EQUIVALENCE_DIR)
	COPY=$$(grep -o -m1 -E '^ *- [^ ]*_copy1[^ ]*' $(TOP_CLONED_DEF) | sed 's/^ *- //') awk ' \
	  BEGIN { d = "( " ENVIRON["COPY"] " D )"; e = "( " ENVIRON["COPY"] " SE )" } \
	  (i = index($$0, d)) { $$0 = substr($$0, 1, i - 1) e substr($$0, i + length(d)) } \
	  !i && (i = index($$0, e)) { $$0 = substr($$0, 1, i - 1) d substr($$0, i + length(e)) } \
	  { print }' $(TOP_CLONED_DEF) > $(EQUIVALENCE_DIR)/top_cloned_fault.def
	! cmp -s $(TOP_CLONED_DEF) $(EQUIVALENCE_DIR)/top_cloned_fault.def
	status=0; \
	GOLDEN=$(TOP_UNCLONED_DEF) MACRO_LEFS="$(TOP_CLONED_MACROS)" BUDGET_S=$(TOP_CLONED_BUDGET_S) $(EQUIVALENCE) sfu_top \
	  $(EQUIVALENCE_DIR)/top_cloned_fault.def $(SYNTH_DIR)/sfu_top/stages $(EQUIVALENCE_DIR)/top_cloned_fault scan \
	  > $(EQUIVALENCE_DIR)/top_cloned_fault.log 2>&1 || status=$$?; \
	grep -h 'Verdict' $(EQUIVALENCE_DIR)/top_cloned_fault/eqcheck.log || tail -5 $(EQUIVALENCE_DIR)/top_cloned_fault.log; \
	test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIVALENCE_DIR)/top_cloned_fault/eqcheck.log

# $(call ECO_DIFFERENCE,SOURCE_DIR,NETLIST,STAGES,WORK_DIR,REGISTERS) proves a
# netlist against the RTL of a patched copy, which must fail, and lists the
# registers whose next state differs. Any other register fails the step.
ECO_DIFFERENCE = status=0; cd $(1) && $(EQUIVALENCE) sfu_top $(abspath $(2)) $(abspath $(3)) $(abspath $(4)) \
	  > $(abspath $(4)).log 2>&1 || status=$$?; \
	test $$status -eq 1 || { tail -5 $(abspath $(4)).log; exit 1; }; \
	python3 $(abspath tools/eco_difference.py) $(abspath $(4)) $(5)
