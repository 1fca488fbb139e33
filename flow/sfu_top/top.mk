FLOW_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(abspath build/flow_top)
TOP_RESULTS = $(TOP_WORK)/results/asap7/sfu_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/sfu_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/sfu_top/base

# inputs
export TOP_NETLIST ?= $(abspath build/synth/sfu_top/sfu_top.v)
export TOP_SDC ?= $(abspath constraints/sfu_top.sdc)

# tile views
# Until the tile's flow writes its final abstract, the top takes views made
# from the tile's placed database.
TILE_DB ?= $(abspath build/flow_tile)/results/asap7/sfu_tile/base/3_place.odb
TILE_SDC ?= $(abspath constraints/sfu_tile.sdc)
TILE_VIEWS = $(TOP_WORK)/tile_views
export TILE_LEF ?= $(TILE_VIEWS)/sfu_tile.lef
export TILE_SLOW_LIB ?= $(TILE_VIEWS)/sfu_tile_slow.lib
export TILE_FAST_LIB ?= $(TILE_VIEWS)/sfu_tile_fast.lib
TILE_TYPICAL_LIB ?= $(TILE_VIEWS)/sfu_tile_typical.lib

# flow
FLOW_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_TOP_DIR)/config.mk \
	WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	$(if $(FLOW_DONT_USE),DONT_USE_CELLS="$(FLOW_DONT_USE)") \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# A new netlist or SDC drops the flow's first database, so that every stage
# after it runs again.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(TOP_RESULTS)/1_synth.odb

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(TOP_RESULTS)/1_synth.odb

$(TILE_VIEWS)/sfu_tile.lef $(TILE_VIEWS)/sfu_tile_slow.lib $(TILE_VIEWS)/sfu_tile_typical.lib \
		$(TILE_VIEWS)/sfu_tile_fast.lib &: \
		$(TILE_DB) $(TILE_SDC) $(FLOW_TOP_DIR)/tile_views.tcl
	mkdir -p $(TILE_VIEWS)
	sed '/set_driving_cell/d' $(TILE_SDC) > $(TILE_VIEWS)/sfu_tile_views.sdc
	for corner in slow typical fast; do \
	  $(FLOW_TOP) run RUN_SCRIPT=$(FLOW_TOP_DIR)/tile_views.tcl RUN_LOG_NAME_STEM=tile_views_$$corner \
	    VIEW_CORNER=$$corner TILE_DB=$(TILE_DB) TILE_VIEWS=$(TILE_VIEWS) \
	    TILE_VIEW_SDC=$(TILE_VIEWS)/sfu_tile_views.sdc || exit 1; \
	done

TOP_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
	$(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)

# a DEF beside each stage's database
TOP_DEFS = for stage in $(TOP_RESULTS)/$(1)*.odb; do \
	  ODB_FILE=$$stage DEF_FILE=$${stage%.odb}.def $(PNR_EXE) -exit -no_init \
	    $(FLOW_HOME)/scripts/write_def.tcl > /dev/null || exit 1; \
	done

.PHONY: floorplan-top place-top

floorplan-top: $(TOP_INPUTS)
	@test -x "$(PNR_EXE)" || { echo "PNR_EXE names no place-and-route executable"; exit 1; }
	$(FLOW_TOP) floorplan
	$(call TOP_DEFS,2_)
	cp $(TOP_RESULTS)/2_floorplan.def $(TOP_WORK)/floorplan.def

place-top: floorplan-top
	$(FLOW_TOP) place
	$(call TOP_DEFS,3_)
	cp $(TOP_RESULTS)/3_place.def $(TOP_WORK)/placed.def
	$(FLOW_TOP) run RUN_SCRIPT=$(FLOW_TOP_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	grep -h -E "Overflow:|Tightest area|^Total " $(TOP_LOGS)/3_report_place.log | tail -3 \
	  >> $(TOP_REPORTS)/3_place_top.rpt
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_WORK)/placed.def IMAGE_FILE=$(TOP_WORK)/sfu_top_placed.png \
	  PICTURE_LEFS="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef) $(TILE_LEF)" \
	  openroad -no_init -exit $(FLOW_TOP_DIR)/picture.tcl > $(TOP_WORK)/picture.log 2>&1
	$(FLOW_TOP) run RUN_SCRIPT=$(FLOW_TOP_DIR)/check_place.tcl RUN_LOG_NAME_STEM=3_check_place
