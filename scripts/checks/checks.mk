PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CHECK_DIR ?= build/own_checks
CHECK_THREADS ?= 4
# The longest check, flat hold timing of the top, took 436 s alone and 384 s
# beside a sign-off run at 8 threads. A budget of four times that leaves room
# for make signoff, which signs off the top and its ECO beside these checks.
CHECK_TIMEOUT ?= 1800
CHECK_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# inputs
# Each level's layout is the DEF of its newest database, so that a run in
# progress is not mixed with the stages of the one before. The flow's final
# netlist and SPEF go with its final layout, and for an earlier stage
# stand-ins are written from the layout.
CHECK_TILE_RESULTS ?= build/flow_tile/results/asap7/sfu_tile/base
CHECK_TOP_RESULTS ?= build/flow_top/results/asap7/sfu_top/base
LAYOUT_STAGES = 6_final.odb 5_3_fillcell.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb
LATEST_DEF = $(addprefix $(1)/,$(patsubst %.odb,%.def,$(shell cd $(1) 2>/dev/null && ls -t $(LAYOUT_STAGES) 2>/dev/null | head -1)))
FINAL_OR_STAND_IN = $(if $(filter %/6_final.def,$(1)),$(dir $(1))6_final.$(2),$(CHECK_DIR)/views/$(3).$(2))

# The layouts are looked up once, because the flow may write a newer stage
# while the checks run.
CHECK_TILE_DEF ?= $(call LATEST_DEF,$(CHECK_TILE_RESULTS))
CHECK_TOP_DEF ?= $(call LATEST_DEF,$(CHECK_TOP_RESULTS))
CHECK_TILE_DEF := $(CHECK_TILE_DEF)
CHECK_TOP_DEF := $(CHECK_TOP_DEF)
CHECK_TILE_NETLIST ?= $(call FINAL_OR_STAND_IN,$(CHECK_TILE_DEF),v,sfu_tile)
CHECK_TOP_NETLIST ?= $(call FINAL_OR_STAND_IN,$(CHECK_TOP_DEF),v,sfu_top)
CHECK_TILE_SPEF ?= $(call FINAL_OR_STAND_IN,$(CHECK_TILE_DEF),spef,sfu_tile)
CHECK_TOP_SPEF ?= $(call FINAL_OR_STAND_IN,$(CHECK_TOP_DEF),spef,sfu_top)

CHECK_TILE_SDC ?= constraints/sfu_tile.sdc
CHECK_TOP_SDC ?= constraints/sfu_top.sdc

# the tile's abstract and timing views that the top's layout was built with
CHECK_TILE_LEF ?= $(or $(TILE_LEF),build/flow_top/tile_views/sfu_tile.lef)
CHECK_TILE_SLOW_LIB ?= $(or $(TILE_SLOW_LIB),build/flow_top/tile_views/sfu_tile_slow.lib)
CHECK_TILE_FAST_LIB ?= $(or $(TILE_FAST_LIB),build/flow_top/tile_views/sfu_tile_fast.lib)
CHECK_SRAM_LEF ?= $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CHECK_SRAM_LIB ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

CHECK_LIMITS = STAGE_SPREAD_PS=$(STAGE_SPREAD_PS) FANOUT_LIMIT=$(FANOUT_LIMIT) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	FLAT_SLACK_PS=$(FLAT_SLACK_PS) SLVT_HOLD_GUARD_PS=$(SLVT_HOLD_GUARD_PS)
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_LIMITS)
TILE_CHECK_ENV = $(CHECK_ENV) DESIGN=sfu_tile DEF_FILE=$(CHECK_TILE_DEF) SPEF_FILE=$(CHECK_TILE_SPEF) \
	SDC_FILE=$(CHECK_TILE_SDC)
TOP_CHECK_ENV = $(CHECK_ENV) DESIGN=sfu_top DEF_FILE=$(CHECK_TOP_DEF) SPEF_FILE=$(CHECK_TOP_SPEF) \
	SDC_FILE=$(CHECK_TOP_SDC) MACRO_LEFS="$(CHECK_TILE_LEF) $(CHECK_SRAM_LEF)" \
	MACRO_LIBS_SLOW="$(CHECK_TILE_SLOW_LIB) $(CHECK_SRAM_LIB)" MACRO_LIBS_FAST="$(CHECK_TILE_FAST_LIB) $(CHECK_SRAM_LIB)"
FLAT_CHECK_ENV = $(CHECK_ENV) DESIGN=sfu_top SDC_FILE=$(CHECK_TOP_SDC) \
	TILE_NETLIST_FILE=$(CHECK_TILE_NETLIST) TOP_NETLIST_FILE=$(CHECK_TOP_NETLIST) \
	TILE_SPEF_FILE=$(CHECK_TILE_SPEF) TOP_SPEF_FILE=$(CHECK_TOP_SPEF) \
	MACRO_LIBS_SLOW=$(CHECK_SRAM_LIB) MACRO_LIBS_FAST=$(CHECK_SRAM_LIB)

OPENROAD_CHECK = openroad -threads $(CHECK_THREADS) -no_init -exit
STA_CHECK = sta -threads $(CHECK_THREADS) -no_init -exit

# $(call CHECK_RUN,LOG,COMMAND) keeps the tool's log and shows the check's own
# lines. A crash, a time-out or a run that ends without PASS fails.
CHECK_QUIET = ^\[(INFO|WARNING) |^Warning [0-9]+:|^(OpenROAD|OpenSTA) |^Features|^This |^Components|^License|^under |^  [^ ]+$$|^$$
CHECK_RUN = mkdir -p $(CHECK_DIR); \
	timeout $(CHECK_TIMEOUT) $(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep -v -E '$(CHECK_QUIET)' $(CHECK_DIR)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "$(1): no result after $(CHECK_TIMEOUT) s: FAIL"; \
	elif [ $$status -ne 0 ] && ! grep -q ': FAIL$$' $(CHECK_DIR)/$(1).log; then echo "$(1): could not run: FAIL"; \
	elif [ $$status -eq 0 ] && ! grep -q ': PASS$$' $(CHECK_DIR)/$(1).log; then echo "$(1): no verdict: FAIL"; status=1; fi; \
	exit $$status

OWN_CHECKS = own-stage-balance own-control-fanout-tile own-control-fanout-top own-slvt-share-tile own-slvt-share-top \
	own-slvt-hold-tile own-slvt-hold-top \
	own-flat-timing-setup own-flat-timing-setup-shift own-flat-timing-hold own-flat-timing-hold-shift own-reset-gate \
	own-clock-slew-tile-func own-clock-slew-tile-shift own-clock-slew-top-func own-clock-slew-top-shift

.PHONY: own-checks own-checks-fault own-control-fanout own-slvt-share own-flat-timing own-clock-slew $(OWN_CHECKS)

# every check runs, and the summary names those that failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check \
	    CHECK_TILE_DEF=$(CHECK_TILE_DEF) CHECK_TOP_DEF=$(CHECK_TOP_DEF) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-control-fanout: own-control-fanout-tile own-control-fanout-top
own-slvt-share: own-slvt-share-tile own-slvt-share-top
own-flat-timing: own-flat-timing-setup own-flat-timing-setup-shift own-flat-timing-hold own-flat-timing-hold-shift
own-clock-slew: own-clock-slew-tile-func own-clock-slew-tile-shift own-clock-slew-top-func own-clock-slew-top-shift

# stand-in netlists and parasitics
VIEWS_RUN = mkdir -p $(CHECK_DIR)/views; \
	timeout $(CHECK_TIMEOUT) $(2) > $(CHECK_DIR)/$(1).log 2>&1 || { grep -v -E '$(CHECK_QUIET)' $(CHECK_DIR)/$(1).log; exit 1; }; \
	tail -1 $(CHECK_DIR)/$(1).log

$(STAMP_DIR)/check-views.sha: STAMP_FILES = $(CHECK_SCRIPTS)/views.tcl $(CHECK_SCRIPTS)/load.tcl

$(CHECK_DIR)/views/sfu_tile.v $(CHECK_DIR)/views/sfu_tile.spef &: $(CHECK_TILE_DEF) $(STAMP_DIR)/check-views.sha
	@$(call VIEWS_RUN,views_tile,env $(TILE_CHECK_ENV) NETLIST_OUT=$(CHECK_DIR)/views/sfu_tile.v \
	  SPEF_OUT=$(CHECK_DIR)/views/sfu_tile.spef $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/views.tcl)

$(CHECK_DIR)/views/sfu_top.v $(CHECK_DIR)/views/sfu_top.spef &: $(CHECK_TOP_DEF) $(STAMP_DIR)/check-views.sha
	@$(call VIEWS_RUN,views_top,env $(TOP_CHECK_ENV) NETLIST_OUT=$(CHECK_DIR)/views/sfu_top.v \
	  SPEF_OUT=$(CHECK_DIR)/views/sfu_top.spef $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/views.tcl)

# tile stage balance at SS
own-stage-balance: $(CHECK_TILE_SPEF)
	@$(call CHECK_RUN,stage_balance,env $(TILE_CHECK_ENV) $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/stage_balance.tcl)

# control register fanout and SLVT share, at each level
own-control-fanout-tile:
	@$(call CHECK_RUN,control_fanout_tile,env $(TILE_CHECK_ENV) $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/control_fanout.tcl)

own-control-fanout-top:
	@$(call CHECK_RUN,control_fanout_top,env $(TOP_CHECK_ENV) $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/control_fanout.tcl)

own-slvt-share-tile:
	@$(call CHECK_RUN,slvt_share_tile,env $(TILE_CHECK_ENV) $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/slvt_share.tcl)

own-slvt-share-top:
	@$(call CHECK_RUN,slvt_share_top,env $(TOP_CHECK_ENV) $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/slvt_share.tcl)

# SLVT cells in no buffer and with hold slack at FF, in functional mode
own-slvt-hold-tile: $(CHECK_TILE_SPEF)
	@$(call CHECK_RUN,slvt_hold_tile,env $(TILE_CHECK_ENV) $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/slvt_hold.tcl)

own-slvt-hold-top: $(CHECK_TOP_SPEF)
	@$(call CHECK_RUN,slvt_hold_top,env $(TOP_CHECK_ENV) $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/slvt_hold.tcl)

# flat timing of the top with every tile's netlist and parasitics, one corner
# a session
FLAT_INPUTS = $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TILE_SPEF) $(CHECK_TOP_SPEF)

own-flat-timing-setup: $(FLAT_INPUTS)
	@$(call CHECK_RUN,flat_timing_setup,env $(FLAT_CHECK_ENV) TIMING_CORNER=slow SIGNOFF_MODE=func \
	  $(STA_CHECK) $(CHECK_SCRIPTS)/flat_timing.tcl)

own-flat-timing-hold: $(FLAT_INPUTS)
	@$(call CHECK_RUN,flat_timing_hold,env $(FLAT_CHECK_ENV) TIMING_CORNER=fast SIGNOFF_MODE=func \
	  $(STA_CHECK) $(CHECK_SCRIPTS)/flat_timing.tcl)

# The scan chains cross from each tile into its slot's band registers, so
# shift mode is timed flat as well.
own-flat-timing-setup-shift: $(FLAT_INPUTS)
	@$(call CHECK_RUN,flat_timing_setup_shift,env $(FLAT_CHECK_ENV) TIMING_CORNER=slow SIGNOFF_MODE=shift \
	  $(STA_CHECK) $(CHECK_SCRIPTS)/flat_timing.tcl)

own-flat-timing-hold-shift: $(FLAT_INPUTS)
	@$(call CHECK_RUN,flat_timing_hold_shift,env $(FLAT_CHECK_ENV) TIMING_CORNER=fast SIGNOFF_MODE=shift \
	  $(STA_CHECK) $(CHECK_SCRIPTS)/flat_timing.tcl)

# the reset gates at the pins, op_ready, res_valid and reg_ack, against those
# ports' budgets from the moment each reset falls
own-reset-gate: $(CHECK_TOP_SPEF)
	@$(call CHECK_RUN,reset_gate,env $(TOP_CHECK_ENV) RESET_GATE_SLACK_PS=$(RESET_GATE_SLACK_PS) \
	  $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/reset_gate.tcl)

# clock-path slew, where the SDC limits it
own-clock-slew-tile-func own-clock-slew-tile-shift: own-clock-slew-tile-%: $(CHECK_TILE_SPEF)
	@$(call CHECK_RUN,clock_slew_tile_$*,env $(TILE_CHECK_ENV) SIGNOFF_MODE=$* $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/clock_slew.tcl)

own-clock-slew-top-func own-clock-slew-top-shift: own-clock-slew-top-%: $(CHECK_TOP_SPEF)
	@$(call CHECK_RUN,clock_slew_top_$*,env $(TOP_CHECK_ENV) SIGNOFF_MODE=$* $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/clock_slew.tcl)

# Each check has to fail once on a bad input or a tightened limit: a stage
# spread of 10 ps, a fanout limit of 4, a tile whose LVT cells are all SLVT
# (for the share and for SLVT buffers and hold),
# a flat slack floor of 100 ps, a reset-gate floor of 2 ns, a clock-path slew
# limit of 10 ps, and a tile layout cut off after 3 MB. This target passes only
# when every one of them fails.
FAULT_DIR = build/own_checks_fault
FAULT_RUN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_DIR=$(FAULT_DIR) \
	CHECK_TILE_DEF=$(CHECK_TILE_DEF) CHECK_TOP_DEF=$(CHECK_TOP_DEF)

own-checks-fault: $(CHECK_TILE_SPEF) $(CHECK_TOP_SPEF)
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)/inputs
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECK_TILE_DEF) > $(FAULT_DIR)/inputs/sfu_tile_slvt.def
	mkdir -p $(FAULT_DIR)/inputs/cut
	head -c 3000000 $(CHECK_TILE_DEF) > $(FAULT_DIR)/inputs/cut/6_final.def
	ln -sf $(abspath $(CHECK_TILE_SPEF)) $(FAULT_DIR)/inputs/cut/6_final.spef
	{ cat $(CHECK_TILE_SDC); echo 'set_max_transition -clock_path 10 [get_clocks clk]'; } > $(FAULT_DIR)/inputs/sfu_tile_slew.sdc
	@failed=""; \
	for fault in "own-stage-balance STAGE_SPREAD_PS=10" "own-control-fanout-top FANOUT_LIMIT=4" \
	    "own-slvt-share-tile CHECK_TILE_DEF=$(FAULT_DIR)/inputs/sfu_tile_slvt.def" \
	    "own-slvt-hold-tile CHECK_TILE_DEF=$(FAULT_DIR)/inputs/sfu_tile_slvt.def" \
	    "own-flat-timing-setup FLAT_SLACK_PS=100" "own-reset-gate RESET_GATE_SLACK_PS=2000" \
	    "own-clock-slew-tile-func CHECK_TILE_SDC=$(FAULT_DIR)/inputs/sfu_tile_slew.sdc" \
	    "own-stage-balance CHECK_TILE_DEF=$(FAULT_DIR)/inputs/cut/6_final.def"; do \
	  echo "== $$fault"; \
	  if $(FAULT_RUN) $$fault > $(FAULT_DIR)/run.log 2>&1; then \
	    echo "passed, but it must fail"; failed="$$failed $${fault%% *}"; \
	  elif ! grep -h ': FAIL$$' $(FAULT_DIR)/run.log; then \
	    tail -3 $(FAULT_DIR)/run.log; echo "ended without a FAIL verdict"; failed="$$failed $${fault%% *}"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks that did not fail:$$failed"; exit 1; fi; \
	echo "own checks fault: every check failed on its bad input"
