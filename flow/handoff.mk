HANDOFF_DIR ?= build/handoff
HANDOFF_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/handoff
HANDOFF_MODES = func shift

# Each level has a folder of its own, named by its level. The top of each
# grade is handed off from the layout of its last ECO.
HANDOFF_TILE_LEVEL ?= sfu_tile
HANDOFF_TOP_LEVEL ?= sfu_top
HANDOFF_TOP_RESULTS ?= $(REGISTER_RESULTS)
HANDOFF_TOP_VIEW_DIR ?= $(ECO_VIEW_DIR)
HANDOFF_TOP_FLOW ?= $(FLOW_REGISTER)
HANDOFF_LOGS = $(abspath $(HANDOFF_DIR))/logs/$(HANDOFF_TOP_LEVEL)
HANDOFF_TILE = $(HANDOFF_DIR)/$(HANDOFF_TILE_LEVEL)
HANDOFF_TOP = $(HANDOFF_DIR)/$(HANDOFF_TOP_LEVEL)

# $(call HANDOFF_FILES,DESIGN,FOLDER) lists what each level hands off
HANDOFF_VIEWS = $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib
HANDOFF_FILES = $(addprefix $(2)/,$(1).gds $(call HANDOFF_VIEWS,$(1)) $(1).v $(1)_slow.spef $(1)_fast.spef \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))
HANDOFF_TILE_FILES = $(call HANDOFF_FILES,sfu_tile,$(HANDOFF_TILE))
HANDOFF_TOP_FILES = $(call HANDOFF_FILES,sfu_top,$(HANDOFF_TOP)) $(HANDOFF_TOP)/sfu_top_pin_order.csv
HANDOFF_READ_BACK = $(foreach design,sfu_tile sfu_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/read_back_$(design)_$(mode).log))

# the 1,200 MHz grade's databases, which its own make names
GRADE_HANDOFF_DATABASES = sfu_tile_1200=$(abspath build/grade_1200/flow_tile/results/asap7/sfu_tile/base/6_final.odb) \
	sfu_top_1200=$(abspath build/grade_1200/eco_register/flow/results/asap7/sfu_top/eco_register/6_final.odb)

# The top's sessions take the tile's views from the hand-off, the same files
# that the integrator gets.
HANDOFF_TILE_VIEWS = TILE_LEF=$(abspath $(HANDOFF_TILE)/sfu_tile.lef) \
	TILE_SLOW_LIB=$(abspath $(HANDOFF_TILE)/sfu_tile_slow.lib) \
	TILE_TYPICAL_LIB=$(abspath $(HANDOFF_TILE)/sfu_tile_typical.lib) \
	TILE_FAST_LIB=$(abspath $(HANDOFF_TILE)/sfu_tile_fast.lib)

# $(call HANDOFF_RUN,FLOW,LOG,SETTINGS) runs a script in the flow's setting,
# with its log in the hand-off folder and none in the flow's work folder
HANDOFF_RUN = mkdir -p $(HANDOFF_LOGS); \
	$(1) run RUN_LOG_NAME_STEM=$(2) LOG_DIR=$(HANDOFF_LOGS) $(3) > /dev/null \
	  || { tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }

.PHONY: handoff handoff-files check-handoff

$(STAMP_DIR)/handoff.sha: STAMP_FILES = $(wildcard $(HANDOFF_SCRIPTS)/*) constraints/sfu_tile.sdc $(TOP_SDC) \
	$(FLOW_TOP_DIR)/parasitics.tcl $(FLOW_TOP_DIR)/final_report.tcl

# both grades' files, then one manifest
handoff:
	$(MAKE) --no-print-directory handoff-files
	$(MAKE) --no-print-directory GRADE=1200 handoff-files
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/manifest.txt

handoff-files: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_READ_BACK)

check-handoff: $(HANDOFF_READ_BACK)

# layout and views
$(HANDOFF_TILE)/sfu_tile.gds: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_TILE)/,$(call HANDOFF_VIEWS,sfu_tile)): $(HANDOFF_TILE)/%: $(TILE_VIEW_DIR)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/sfu_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# views-top names only the LEF as its target, and writes the Liberty with it
$(addprefix $(HANDOFF_TOP)/,$(call HANDOFF_VIEWS,sfu_top)): $(HANDOFF_TOP_VIEW_DIR)/sfu_top.lef
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_VIEW_DIR)/$(@F) $@

$(HANDOFF_TOP)/sfu_top_pin_order.csv: $(TOP_WORK)/sfu_top_pin_order.csv
	mkdir -p $(@D)
	cp $< $@

# routed netlist and parasitics, one corner a session
$(addprefix $(HANDOFF_TILE)/sfu_tile,.v _slow.spef _fast.spef) &: $(TILE_RESULTS)/6_final.odb $(STAMP_DIR)/handoff.sha
	mkdir -p $(HANDOFF_TILE)
	for corner in slow fast; do \
	  $(call HANDOFF_RUN,$(FLOW_TILE),sfu_tile_parasitics_$$corner,RUN_SCRIPT=$(HANDOFF_SCRIPTS)/parasitics.tcl \
	    HANDOFF_CORNER=$$corner HANDOFF_OUT=$(abspath $(HANDOFF_TILE))); \
	done

$(addprefix $(HANDOFF_TOP)/sfu_top,.v _slow.spef _fast.spef) &: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.sdc \
		$(STAMP_DIR)/handoff.sha
	mkdir -p $(HANDOFF_TOP)
	for corner in slow fast; do \
	  $(call HANDOFF_RUN,$(HANDOFF_TOP_FLOW),sfu_top_parasitics_$$corner,RUN_SCRIPT=$(HANDOFF_SCRIPTS)/parasitics.tcl \
	    $(HANDOFF_TILE_VIEWS) HANDOFF_CORNER=$$corner HANDOFF_OUT=$(abspath $(HANDOFF_TOP))); \
	done

# constraints of each mode, resolved against the routed layout
$(HANDOFF_TILE)/sfu_tile_%.sdc: $(HANDOFF_TILE)/sfu_tile_slow.spef $(HANDOFF_TILE)/sfu_tile_fast.spef \
		$(STAMP_DIR)/handoff.sha
	$(call HANDOFF_RUN,$(FLOW_TILE),sfu_tile_constraints_$*,RUN_SCRIPT=$(HANDOFF_SCRIPTS)/constraints.tcl \
	  SIGNOFF_MODE=$* HANDOFF_OUT=$(abspath $(HANDOFF_TILE)))

$(HANDOFF_TOP)/sfu_top_%.sdc: $(HANDOFF_TOP)/sfu_top_slow.spef $(HANDOFF_TOP)/sfu_top_fast.spef \
		$(HANDOFF_TILE)/sfu_tile_slow.lib $(HANDOFF_TILE)/sfu_tile_fast.lib $(STAMP_DIR)/handoff.sha
	$(call HANDOFF_RUN,$(HANDOFF_TOP_FLOW),sfu_top_constraints_$*,RUN_SCRIPT=$(HANDOFF_SCRIPTS)/constraints.tcl \
	  $(HANDOFF_TILE_VIEWS) SIGNOFF_MODE=$* HANDOFF_OUT=$(abspath $(HANDOFF_TOP)))

# Every SDC is read back in the static timer, with no helper, onto the
# netlist and the parasitics of both corners. A log is kept only for a pass.
HANDOFF_READ_ENV = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_SCRIPTS=$(HANDOFF_SCRIPTS)

$(HANDOFF_LOGS)/read_back_sfu_tile_%.log: $(HANDOFF_TILE_FILES) $(STAMP_DIR)/handoff.sha
	mkdir -p $(@D)
	env $(HANDOFF_READ_ENV) DESIGN=sfu_tile HANDOFF_FOLDER=$(HANDOFF_TILE) SIGNOFF_MODE=$* \
	  sta -no_init -exit $(HANDOFF_SCRIPTS)/read_back.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	grep "^read back" $@

$(HANDOFF_LOGS)/read_back_sfu_top_%.log: $(HANDOFF_TOP_FILES) $(HANDOFF_TILE_FILES) $(STAMP_DIR)/handoff.sha
	mkdir -p $(@D)
	env $(HANDOFF_READ_ENV) DESIGN=sfu_top HANDOFF_FOLDER=$(HANDOFF_TOP) SIGNOFF_MODE=$* \
	  MACRO_LIBS_SLOW="$(HANDOFF_TILE)/sfu_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib" \
	  MACRO_LIBS_FAST="$(HANDOFF_TILE)/sfu_tile_fast.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib" \
	  sta -no_init -exit $(HANDOFF_SCRIPTS)/read_back.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	grep "^read back" $@

# file list with sizes and checksums, and the run that the files come from
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_READ_BACK) $(STAMP_DIR)/handoff.sha FORCE
	sh $(HANDOFF_SCRIPTS)/manifest.sh $(HANDOFF_DIR) sfu_tile=$(TILE_RESULTS)/6_final.odb \
	  sfu_top=$(HANDOFF_TOP_RESULTS)/6_final.odb $(GRADE_HANDOFF_DATABASES) > $@.part
	mv $@.part $@
	cat $@
