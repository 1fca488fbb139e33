FLOW_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(abspath build/flow_top)
TOP_RESULTS = $(TOP_WORK)/results/asap7/sfu_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/sfu_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/sfu_top/base

# inputs
export TOP_NETLIST ?= $(abspath $(SYNTH_DIR)/sfu_top/sfu_top.v)
export TOP_SDC ?= $(abspath constraints/sfu_top.sdc)

# tile views
# The tile's own views, written from its routed layout, are taken once they
# exist. Until then the top takes interim views made from the tile's placed
# database, and the tile has no GDS.
TILE_WORK_DIR = $(abspath $(TILE_WORK))
TILE_FINAL_VIEWS = $(TILE_WORK_DIR)/views
TILE_DB ?= $(TILE_WORK_DIR)/results/asap7/sfu_tile/base/3_place.odb
TILE_SDC ?= $(abspath constraints/sfu_tile.sdc)
INTERIM_VIEWS = $(TOP_WORK)/tile_views
ifneq ($(wildcard $(TILE_FINAL_VIEWS)/sfu_tile.lef),)
TILE_VIEWS = $(TILE_FINAL_VIEWS)
else
TILE_VIEWS = $(INTERIM_VIEWS)
endif
# Set with '=', not '?=': a make that ran before the tile's views existed
# exports the interim paths, and a later make in the same run must not take
# them from its environment. A view named on the command line still wins.
export TILE_LEF = $(TILE_VIEWS)/sfu_tile.lef
export TILE_SLOW_LIB = $(TILE_VIEWS)/sfu_tile_slow.lib
export TILE_FAST_LIB = $(TILE_VIEWS)/sfu_tile_fast.lib
TILE_TYPICAL_LIB = $(TILE_VIEWS)/sfu_tile_typical.lib
export TILE_GDS = $(if $(filter $(TILE_FINAL_VIEWS),$(TILE_VIEWS)),$(wildcard $(TILE_WORK_DIR)/results/asap7/sfu_tile/base/6_final.gds))

# flow
TOP_CONFIG ?= $(FLOW_TOP_DIR)/config.mk
FLOW_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(PNR_EXE) ROUTER_SETTINGS_TCL=$(TOP_ROUTER_SETTINGS) \
	$(if $(FLOW_DONT_USE),DONT_USE_CELLS="$(FLOW_DONT_USE)") \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# A new netlist, SDC or tile view drops the flow's first database, so that
# every stage after it runs again.
# The default netlist is synthesized again first when its RTL or SDC changed.
TOP_NETLIST_RULE = $(if $(filter $(abspath $(SYNTH_DIR)/sfu_top/sfu_top.v),$(TOP_NETLIST)),$(SYNTH_DIR)/sfu_top/sfu_top.v)

$(TOP_RESULTS)/1_2_yosys.v: $(or $(TOP_NETLIST_RULE),$(TOP_NETLIST))
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $@
	rm -f $(TOP_RESULTS)/1_synth.odb

$(STAMP_DIR)/top-sdc.sha: STAMP_FILES = $(TOP_SDC)

$(TOP_RESULTS)/1_2_yosys.sdc: $(STAMP_DIR)/top-sdc.sha
	mkdir -p $(@D)
	cp $(TOP_SDC) $@
	rm -f $(TOP_RESULTS)/1_synth.odb

$(TOP_WORK)/tile_views.used: $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) FORCE
	mkdir -p $(@D)
	if [ "$$(cat $@ 2>/dev/null)" != "$(TILE_VIEWS)" ] || [ -n "$$(find $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) -newer $@)" ]; then \
	  rm -f $(TOP_RESULTS)/1_synth.odb; echo "$(TILE_VIEWS)" > $@; \
	fi

$(STAMP_DIR)/top-interim-views.sha: STAMP_FILES = $(TILE_SDC) $(FLOW_TOP_DIR)/tile_views.tcl

$(INTERIM_VIEWS)/sfu_tile.lef $(INTERIM_VIEWS)/sfu_tile_slow.lib $(INTERIM_VIEWS)/sfu_tile_typical.lib \
		$(INTERIM_VIEWS)/sfu_tile_fast.lib &: \
		$(wildcard $(TILE_DB)) $(STAMP_DIR)/top-interim-views.sha
	mkdir -p $(INTERIM_VIEWS)
	sed '/set_driving_cell/d' $(TILE_SDC) > $(INTERIM_VIEWS)/sfu_tile_views.sdc
	for corner in slow typical fast; do \
	  $(FLOW_TOP) run RUN_SCRIPT=$(FLOW_TOP_DIR)/tile_views.tcl RUN_LOG_NAME_STEM=tile_views_$$corner \
	    VIEW_CORNER=$$corner TILE_DB=$(TILE_DB) TILE_VIEWS=$(INTERIM_VIEWS) \
	    TILE_VIEW_SDC=$(INTERIM_VIEWS)/sfu_tile_views.sdc || exit 1; \
	done

TOP_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
	$(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) $(TOP_WORK)/tile_views.used

# a DEF beside each stage's database that has none newer
TOP_DEFS = for stage in $(TOP_RESULTS)/$(1)*.odb; do \
	  [ $${stage%.odb}.def -nt $$stage ] || ODB_FILE=$$stage DEF_FILE=$${stage%.odb}.def $(PNR_EXE) -exit -no_init \
	    $(FLOW_HOME)/scripts/write_def.tcl > /dev/null || exit 1; \
	done; \
	cp $(TOP_RESULTS)/3_place.def $(TOP_WORK)/placed.def

# A stage's database goes when the content stamp of its scripts and settings
# is newer, since the stock flow tracks only databases.
TOP_STALE = if [ $(STAMP_DIR)/$(2).sha -nt $(TOP_RESULTS)/$(1).odb ]; then rm -f $(TOP_RESULTS)/$(1).odb; fi
$(STAMP_DIR)/top-floorplan.sha: STAMP_FILES = $(TOP_CONFIG) $(addprefix $(FLOW_TOP_DIR)/,config.mk pins.tcl macros.tcl rows.tcl pdn.tcl) \
	$(FLOW_TOP_DIR)/../common/scan_swap.tcl
$(STAMP_DIR)/top-place.sha: STAMP_FILES = $(addprefix $(FLOW_TOP_DIR)/,slots.tcl global_place.tcl clock_gates.tcl report_classes.tcl \
	scan_stitch.tcl resize.tcl report_place.tcl check_place.tcl picture.tcl)
$(STAMP_DIR)/top-detail-place.sha: STAMP_FILES = $(FLOW_TOP_DIR)/config.mk $(FLOW_TOP_DIR)/post_place.tcl \
	$(FLOW_TOP_DIR)/../common/clone_registers.tcl
$(STAMP_DIR)/top-cts.sha: STAMP_FILES = $(addprefix $(FLOW_TOP_DIR)/,config.mk slots.tcl clock_tree.tcl clock_arrival.tcl \
	clock_balance.tcl sram_clocks.tcl scan_order.tcl post_cts.tcl parasitics.tcl report_clock.tcl report_classes.tcl \
	pre_global_route.tcl) \
	$(TOP_ROUTER_SETTINGS) $(GRADE_FLOW_SCRIPTS)
$(STAMP_DIR)/top-final.sha: STAMP_FILES = $(addprefix $(FLOW_TOP_DIR)/,final_report.tcl picture.tcl)
$(STAMP_DIR)/top-views.sha: STAMP_FILES = $(TOP_SDC) $(FLOW_TOP_DIR)/views.tcl

# clock arrivals, SRAM clocks, hold buffers and slack of one stage
TOP_CLOCK_REPORT = $(FLOW_TOP) run RUN_SCRIPT=$(FLOW_TOP_DIR)/report_clock.tcl \
	RUN_LOG_NAME_STEM=$(1)_report_clock STAGE_DB=$(2).odb STAGE_SDC=$(2).sdc \
	STAGE_PARASITICS=$(3) STAGE_SPEF=$(TOP_RESULTS)/6_final.spef STAGE_REPORT=$(1)_clock_top.rpt

TOP_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x128.lef) $(TILE_LEF)

.PHONY: floorplan-top place-top cts-top grt-top route-top finish-top check-floorplan-top views-top

floorplan-top: $(TOP_INPUTS) $(STAMP_DIR)/top-floorplan.sha
	@test -x "$(PNR_EXE)" || { echo "PNR_EXE names no place-and-route executable"; exit 1; }
	$(call TOP_STALE,1_synth,top-floorplan)
	$(FLOW_TOP) floorplan
	for stage in $(TOP_RESULTS)/2_*.odb; do \
	  ODB_FILE=$$stage DEF_FILE=$${stage%.odb}.def $(PNR_EXE) -exit -no_init \
	    $(FLOW_HOME)/scripts/write_def.tcl > /dev/null || exit 1; \
	done
	cp $(TOP_RESULTS)/2_floorplan.def $(TOP_WORK)/floorplan.def

place-top: floorplan-top $(STAMP_DIR)/top-place.sha $(STAMP_DIR)/top-detail-place.sha
	$(call TOP_STALE,3_3_place_gp,top-place)
	$(call TOP_STALE,3_5_place_dp,top-detail-place)
	$(FLOW_TOP) place
	$(call TOP_DEFS,3_)
	$(FLOW_TOP) run RUN_SCRIPT=$(FLOW_TOP_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	grep -h -E "Overflow:|Tightest area|^Total " $(TOP_LOGS)/3_report_place.log | tail -3 \
	  >> $(TOP_REPORTS)/3_place_top.rpt
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_WORK)/placed.def IMAGE_FILE=$(TOP_WORK)/sfu_top_placed.png \
	  PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	  openroad -no_init -exit $(FLOW_TOP_DIR)/picture.tcl > $(TOP_WORK)/picture.log 2>&1
	$(FLOW_TOP) run RUN_SCRIPT=$(FLOW_TOP_DIR)/check_place.tcl RUN_LOG_NAME_STEM=3_check_place

# Each later stage starts from the database that the one before it saved, so
# a change reruns only from the stage that it touches. The clock-tree stage
# builds a missing placement itself, without place-top's checks.
cts-top: $(TOP_INPUTS) $(STAMP_DIR)/top-floorplan.sha $(STAMP_DIR)/top-place.sha $(STAMP_DIR)/top-detail-place.sha $(STAMP_DIR)/top-cts.sha
	$(call TOP_STALE,1_synth,top-floorplan)
	$(call TOP_STALE,3_3_place_gp,top-place)
	$(call TOP_STALE,3_5_place_dp,top-detail-place)
	$(call TOP_STALE,4_1_cts,top-cts)
	$(FLOW_TOP) cts
	$(call TOP_DEFS,[34]_)
	$(call TOP_CLOCK_REPORT,4,4_cts,placement)

grt-top: cts-top
	$(FLOW_TOP) grt
	$(call TOP_DEFS,5_1_)
	$(call TOP_CLOCK_REPORT,5_1,5_1_grt,global_routing)

route-top: grt-top
	$(FLOW_TOP) route
	$(call TOP_DEFS,5_)

finish-top: route-top $(STAMP_DIR)/top-final.sha
	$(call TOP_STALE,6_1_fill,top-final)
	$(FLOW_TOP) finish
	$(call TOP_DEFS,6_1_)
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	$(call TOP_CLOCK_REPORT,6,6_final,spef)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_WORK)/final.def IMAGE_FILE=$(TOP_WORK)/sfu_top_routed.png \
	  PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	  openroad -no_init -exit $(FLOW_TOP_DIR)/picture.tcl > $(TOP_WORK)/picture_routed.log 2>&1

# hand-off views of the routed top, one corner a session
TOP_VIEW_DIR = $(TOP_WORK)/views

views-top: $(TOP_VIEW_DIR)/sfu_top.lef

$(TOP_VIEW_DIR)/sfu_top.lef: $(TOP_RESULTS)/6_final.odb $(STAMP_DIR)/top-views.sha
	mkdir -p $(TOP_VIEW_DIR)
	sed '/set_driving_cell/d' $(TOP_SDC) > $(TOP_VIEW_DIR)/sfu_top_views.sdc
	for corner in slow typical fast; do \
	  $(FLOW_TOP) run RUN_SCRIPT=$(FLOW_TOP_DIR)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner TOP_VIEW_DIR=$(TOP_VIEW_DIR) TOP_VIEW_SDC=$(TOP_VIEW_DIR)/sfu_top_views.sdc \
	    TILE_TYPICAL_LIB=$(TILE_TYPICAL_LIB) || exit 1; \
	done

# the placed top held to the floorplan and scan targets
check-floorplan-top: $(TOP_WORK)/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=sfu_top DEF_FILE=$(TOP_WORK)/placed.def FLOW_CONFIG=$(FLOW_TOP_DIR)/config.mk \
	  MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_LEF)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl
