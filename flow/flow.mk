include tools/tools.mk
include flow/stamps.mk

SYNTH_DIR ?= build/synth
TILE_WORK ?= build/flow_tile
TILE_CONFIG ?= flow/sfu_tile/config.mk
TILE_LEVEL ?= sfu_tile
TILE_RESULTS = $(abspath $(TILE_WORK))/results/asap7/sfu_tile/base
RTL = $(wildcard rtl/*.sv)
# the tile's own files, as the first list of its design file names them
TILE_RTL = $(shell awk '/"files"/ {on = 1} on && /]/ {exit} on' designs/sfu_tile.json | sed -n 's/^ *"\(rtl\/[^"]*\)".*/\1/p')

# The platform's list, and DFFHQx4 and DFFLQx4, which have no scan twins.
# It goes on the command line because the platform sets it.
FLOW_DONT_USE = $(strip *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* $(GRADE_DONT_USE))

FLOW_TILE = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) \
	WORK_HOME=$(abspath $(TILE_WORK)) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/sfu_tile/sfu_tile.v) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth-tile synth-tile-lanes synth-top equivalence-tile place-tile early-tile check-floorplan-tile \
	cts-tile grt-tile route-tile final-tile views-tile

# synthesis
synth-tile: $(SYNTH_DIR)/sfu_tile/sfu_tile.v
synth-top: $(SYNTH_DIR)/sfu_top/sfu_top.v

$(STAMP_DIR)/synth-tile.sha: STAMP_FILES = $(TILE_RTL) designs/sfu_tile.json constraints/sfu_tile.sdc tools/synth.tcl
$(STAMP_DIR)/synth-top.sha: STAMP_FILES = $(RTL) design.json constraints/sfu_top.sdc tools/synth.tcl $(SYNTH_TOP_INPUTS)

$(SYNTH_DIR)/sfu_tile/sfu_tile.v: $(STAMP_DIR)/synth-tile.sha
	mkdir -p $(SYNTH_DIR)
	$(call SYNTHESIZE,sfu_tile,$(SYNTH_DIR)/sfu_tile) > $(SYNTH_DIR)/sfu_tile.log 2>&1 || (tail -20 $(SYNTH_DIR)/sfu_tile.log; exit 1)

# The top is synthesized in SYNTH_TOP_SOURCE, the checkout unless set, and
# SYNTH_DIR is then an absolute path.
SYNTH_TOP_SOURCE ?= .

$(SYNTH_DIR)/sfu_top/sfu_top.v: $(STAMP_DIR)/synth-top.sha $(GRADE_SOURCE)
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_TOP_SOURCE) && $(call SYNTHESIZE,sfu_top,$(SYNTH_DIR)/sfu_top) > $(SYNTH_DIR)/sfu_top.log 2>&1 || \
	  (tail -20 $(SYNTH_DIR)/sfu_top.log; exit 1)

# the trial at two interpolation lanes, from a copy of the package
synth-tile-lanes: $(RTL) constraints/sfu_tile.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)/sfu_tile_2lanes
	sed 's/INTERP_LANES = 4;/INTERP_LANES = 2;/' rtl/sfu_pkg.sv > $(SYNTH_DIR)/sfu_tile_2lanes/sfu_pkg.sv
	$(call SYNTHESIZE,sfu_tile,$(SYNTH_DIR)/sfu_tile_2lanes,$(SYNTH_DIR)/sfu_tile_2lanes/sfu_pkg.sv) > $(SYNTH_DIR)/sfu_tile_2lanes.log 2>&1

# equivalence of the synthesized tile and its RTL
equivalence-tile: $(SYNTH_DIR)/sfu_tile/sfu_tile.v
	$(EQUIVALENCE) sfu_tile $(SYNTH_DIR)/sfu_tile/sfu_tile.v $(SYNTH_DIR)/sfu_tile/stages $(SYNTH_DIR)/sfu_tile_equivalence

# the tile's layout through detailed placement
place-tile: $(SYNTH_DIR)/sfu_tile/sfu_tile.v $(STAMP_DIR)/tile-place.sha
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects
	mkdir -p $(TILE_RESULTS)
	cp $(SYNTH_DIR)/sfu_tile/sfu_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp constraints/sfu_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(FLOW_TILE) -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc place
	for stage in $(TILE_RESULTS)/*.odb; do \
	  ODB_FILE=$$stage DEF_FILE=$${stage%.odb}.def $(PNR) $(FLOW_HOME)/scripts/write_def.tcl > /dev/null || exit 1; \
	done
	cp $(TILE_RESULTS)/3_place.def $(TILE_WORK)/placed.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(TILE_WORK)/placed.def \
	  IMAGE_FILE=$(TILE_WORK)/sfu_tile_placed.png openroad -no_init -exit flow/common/picture.tcl > $(TILE_WORK)/picture.log 2>&1

# The later stages of the tile each start from the database that the stage
# before saved, and write a DEF beside every database of their own.
TILE_DEFS = for stage in $(TILE_RESULTS)/$(1)*.odb; do \
	  ODB_FILE=$$stage DEF_FILE=$${stage%.odb}.def $(PNR) $(FLOW_HOME)/scripts/write_def.tcl > /dev/null || exit 1; \
	done

$(STAMP_DIR)/tile-place.sha: STAMP_FILES = constraints/sfu_tile.sdc \
	$(TILE_CONFIG) $(addprefix flow/sfu_tile/,config.mk floorplan.tcl pins.tcl pdn.tcl post_place.tcl) \
	$(addprefix flow/common/,scan_swap.tcl scan_stitch.tcl place_checks.tcl picture.tcl clone_registers.tcl)
TILE_PLACE_INPUTS = $(SYNTH_DIR)/sfu_tile/sfu_tile.v $(STAMP_DIR)/tile-place.sha

$(TILE_RESULTS)/3_place.odb: $(TILE_PLACE_INPUTS)
	$(MAKE) place-tile

# clock tree, with timing repaired at both corners
cts-tile: $(TILE_RESULTS)/4_cts.odb

$(STAMP_DIR)/tile-cts.sha: STAMP_FILES = $(TILE_CONFIG) $(addprefix flow/sfu_tile/,config.mk pre_cts.tcl post_cts.tcl) $(GRADE_FLOW_SCRIPTS)

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(STAMP_DIR)/tile-cts.sha
	$(FLOW_TILE) do-cts
	$(call TILE_DEFS,4_)

# global route
grt-tile: $(TILE_RESULTS)/5_1_grt.odb

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	$(FLOW_TILE) do-5_1_grt
	$(call TILE_DEFS,5_1_)

# detailed route and filler cells
route-tile: $(TILE_RESULTS)/5_route.odb

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(FLOW_TILE) do-5_2_route
	$(FLOW_TILE) do-5_3_fillcell
	$(FLOW_TILE) do-5_route
	$(FLOW_TILE) do-5_route.sdc
	$(call TILE_DEFS,5_2_)
	$(call TILE_DEFS,5_3_)

# final report, GDS and picture
final-tile: $(TILE_RESULTS)/6_final.gds

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	$(FLOW_TILE) do-finish
	$(FLOW_TILE) do-gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(TILE_RESULTS)/6_final.def \
	  IMAGE_FILE=$(TILE_WORK)/sfu_tile_routed.png openroad -no_init -exit flow/common/picture.tcl > $(TILE_WORK)/picture_routed.log 2>&1

# The tile's LEF and its timing views, one corner a session, because with
# several corners loaded every view takes the slow clock-to-output.
TILE_VIEW_DIR = $(TILE_WORK)/views
$(STAMP_DIR)/tile-views.sha: STAMP_FILES = constraints/sfu_tile.sdc flow/sfu_tile/views.tcl

views-tile: $(TILE_VIEW_DIR)/sfu_tile.lef $(TILE_VIEW_DIR)/sfu_tile_slow.lib $(TILE_VIEW_DIR)/sfu_tile_typical.lib \
	$(TILE_VIEW_DIR)/sfu_tile_fast.lib

$(TILE_VIEW_DIR)/sfu_tile.lef $(TILE_VIEW_DIR)/sfu_tile_slow.lib $(TILE_VIEW_DIR)/sfu_tile_typical.lib \
		$(TILE_VIEW_DIR)/sfu_tile_fast.lib &: $(TILE_RESULTS)/6_final.gds $(STAMP_DIR)/tile-views.sha
	mkdir -p $(TILE_VIEW_DIR)
	for corner in slow typical fast; do \
	  $(FLOW_TILE) run RUN_SCRIPT=$(abspath flow/sfu_tile/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner TILE_VIEW_DIR=$(abspath $(TILE_VIEW_DIR)) || exit 1; \
	done

# the layout held to the floorplan and scan targets
check-floorplan-tile: $(TILE_WORK)/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=sfu_tile DEF_FILE=$(TILE_WORK)/placed.def FLOW_CONFIG=flow/sfu_tile/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# constraints and taps of the placed tile
early-tile: $(TILE_WORK)/placed.def $(GRADE_TILE_DESIGN)
	signoff run signoff/$(TILE_LEVEL).toml --early $(TILE_WORK)/placed.def --out build/signoff/$(TILE_LEVEL).early

# a trial layout of the placed tile with a few register copies, for their proof
TILE_COPIES = $(abspath $(TILE_WORK))/copies

$(TILE_COPIES)/placed.def: $(TILE_RESULTS)/3_place.odb flow/sfu_tile/copies_trial.tcl flow/common/clone_registers.tcl
	mkdir -p $(TILE_COPIES)
	$(FLOW_TILE) run RUN_SCRIPT=$(abspath flow/sfu_tile/copies_trial.tcl) RUN_LOG_NAME_STEM=copies_trial \
	  REPORTS_DIR=$(TILE_COPIES) COPIES_DEF=$@ CLONE_CLUSTER_GAP=3 CLONE_MIN_LOADS=2 > $(TILE_COPIES)/trial.log 2>&1 || \
	  { tail -5 $(TILE_COPIES)/trial.log; exit 1; }
	grep '_copy' $(TILE_COPIES)/clone_tile.rpt
