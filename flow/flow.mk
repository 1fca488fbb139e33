include tools/tools.mk

SYNTH_DIR = build/synth
TILE_WORK = build/flow_tile
TILE_RESULTS = $(abspath $(TILE_WORK))/results/asap7/sfu_tile/base
RTL = $(wildcard rtl/*.sv)

# The platform's list, and DFFHQx4 and DFFLQx4, which have no scan twins.
# It goes on the command line because the platform sets it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

FLOW_TILE = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/sfu_tile/config.mk) \
	WORK_HOME=$(abspath $(TILE_WORK)) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/sfu_tile/sfu_tile.v) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth-tile synth-tile-lanes synth-top equivalence-tile place-tile early-tile check-floorplan-tile

# synthesis
synth-tile: $(SYNTH_DIR)/sfu_tile/sfu_tile.v
synth-top: $(SYNTH_DIR)/sfu_top/sfu_top.v

$(SYNTH_DIR)/sfu_tile/sfu_tile.v: $(RTL) constraints/sfu_tile.sdc tools/synth.tcl
	$(call SYNTHESIZE,sfu_tile,$(SYNTH_DIR)/sfu_tile) > $(SYNTH_DIR)/sfu_tile.log 2>&1 || (tail -20 $(SYNTH_DIR)/sfu_tile.log; exit 1)

$(SYNTH_DIR)/sfu_top/sfu_top.v: $(RTL) constraints/sfu_top.sdc tools/synth.tcl
	$(call SYNTHESIZE,sfu_top,$(SYNTH_DIR)/sfu_top) > $(SYNTH_DIR)/sfu_top.log 2>&1 || (tail -20 $(SYNTH_DIR)/sfu_top.log; exit 1)

# the trial at two interpolation lanes, from a copy of the package
synth-tile-lanes: $(RTL) constraints/sfu_tile.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)/sfu_tile_2lanes
	sed 's/INTERP_LANES = 4;/INTERP_LANES = 2;/' rtl/sfu_pkg.sv > $(SYNTH_DIR)/sfu_tile_2lanes/sfu_pkg.sv
	$(call SYNTHESIZE,sfu_tile,$(SYNTH_DIR)/sfu_tile_2lanes,$(SYNTH_DIR)/sfu_tile_2lanes/sfu_pkg.sv) > $(SYNTH_DIR)/sfu_tile_2lanes.log 2>&1

# equivalence of the synthesized tile and its RTL
equivalence-tile: $(SYNTH_DIR)/sfu_tile/sfu_tile.v
	$(EQUIVALENCE) sfu_tile $(SYNTH_DIR)/sfu_tile/sfu_tile.v $(SYNTH_DIR)/sfu_tile/stages $(SYNTH_DIR)/sfu_tile_equivalence

# the tile's layout through detailed placement
place-tile: $(SYNTH_DIR)/sfu_tile/sfu_tile.v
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

# the layout held to the floorplan and scan targets
check-floorplan-tile: $(TILE_WORK)/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=sfu_tile DEF_FILE=$(TILE_WORK)/placed.def FLOW_CONFIG=flow/sfu_tile/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# constraints and taps of the placed tile
early-tile: $(TILE_WORK)/placed.def
	signoff run signoff/sfu_tile.toml --early $(TILE_WORK)/placed.def --out build/signoff/sfu_tile.early
