include tools/sim_checks.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIM_CHECKS_DIR ?= build/sim_checks

# cell models
# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so their models are renamed copies made at run time.
KIT_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
LVT_CELLS = $(SIM_CHECKS_DIR)/cells/asap7sc7p5t_lvt.v
SLVT_CELLS = $(SIM_CHECKS_DIR)/cells/asap7sc7p5t_slvt.v
CELL_MODELS = $(KIT_CELLS) $(LVT_CELLS) $(SLVT_CELLS)
SRAM_MODEL = tests/models/fakeram_256x128.sv

$(LVT_CELLS): $(KIT_CELLS) $(SLVT_CELLS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_CELLS) > $@

$(SLVT_CELLS): $(KIT_CELLS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

# layouts
# Each check takes the latest stage that the flow has written, unless a DEF
# or a Verilog netlist is named on the command line.
SCAN_TILE_NETLIST ?= $(lastword $(sort $(wildcard $(TILE_WORK)/results/asap7/sfu_tile/base/*.def)))
SCAN_TOP_NETLIST ?= $(lastword $(sort $(wildcard $(TOP_WORK)/results/asap7/sfu_top/base/*.def)))
SCAN_TILE_LEF ?= $(or $(TILE_LEF),build/flow_top/tile_views/sfu_tile.lef)

# the tile needs no macro views, the top needs the tile's
SCAN_SHIFT = SIMULATE="$(SIMULATE)" CELL_MODELS="$(CELL_MODELS)" SRAM_MODEL=$(SRAM_MODEL) \
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" bash scripts/scan_shift/run.sh

.PHONY: scan-shift-tile scan-shift-top scan-shift-fault reset-xcheck reset-xcheck-fault

# scan shift through every chain
scan-shift-tile: $(LVT_CELLS)
	TILE_NETLIST=$(SCAN_TILE_NETLIST) $(SCAN_SHIFT) sfu_tile $(SIM_CHECKS_DIR)/scan_tile

scan-shift-top: MACRO_LEFS = $(abspath $(SCAN_TILE_LEF))
scan-shift-top: $(LVT_CELLS)
	TILE_NETLIST=$(SCAN_TILE_NETLIST) TOP_NETLIST=$(SCAN_TOP_NETLIST) $(SCAN_SHIFT) sfu_top $(SIM_CHECKS_DIR)/scan_top

# The check has to fail on three copies of the tile. In one a chain is cut at
# the scan input of the netlist's first scan flop, in another that flop has
# lost its scan enable, which only the simulation can see, and in the third
# the first register copy's scan input no longer comes from its original's.
# The third starts from the trial layout with copies, since the placed tile
# may hold none.
SCAN_FAULT_DIR = $(SIM_CHECKS_DIR)/scan_fault
CUT_LINK = sed "0,/\.SI([^)]*)/s//.SI(1'b0)/"
CUT_ENABLE = awk '/^ *SDFH/ { flop = 1 } flop && !done && sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") { done = 1 } { print }'
CUT_COPY = awk '/^ *SDFH.*_copy[0-9]/ { copy = 1 } copy && !done && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") { done = 1 } { print }'

scan-shift-fault: $(LVT_CELLS) $(TILE_COPIES)/placed.def
	mkdir -p $(SCAN_FAULT_DIR)
	TILE_NETLIST=$(SCAN_TILE_NETLIST) $(SCAN_SHIFT) sfu_tile $(SCAN_FAULT_DIR)/good > $(SCAN_FAULT_DIR)/good.log || \
	  { tail -3 $(SCAN_FAULT_DIR)/good.log; exit 1; }
	TILE_NETLIST=$(TILE_COPIES)/placed.def $(SCAN_SHIFT) sfu_tile $(SCAN_FAULT_DIR)/good_copies > $(SCAN_FAULT_DIR)/good_copies.log || \
	  { tail -3 $(SCAN_FAULT_DIR)/good_copies.log; exit 1; }
	$(CUT_LINK) $(SCAN_FAULT_DIR)/good/sfu_tile.v > $(SCAN_FAULT_DIR)/cut.v
	$(CUT_ENABLE) $(SCAN_FAULT_DIR)/good/sfu_tile.v > $(SCAN_FAULT_DIR)/enable.v
	$(CUT_COPY) $(SCAN_FAULT_DIR)/good_copies/sfu_tile.v > $(SCAN_FAULT_DIR)/copy.v
	for fault in cut enable copy; do \
	  good=$(SCAN_FAULT_DIR)/$$( [ $$fault = copy ] && echo good_copies || echo good )/sfu_tile.v; \
	  ! cmp -s $$good $(SCAN_FAULT_DIR)/$$fault.v || exit 1; \
	  TILE_NETLIST=$(SCAN_FAULT_DIR)/$$fault.v $(SCAN_SHIFT) sfu_tile $(SCAN_FAULT_DIR)/$$fault > $(SCAN_FAULT_DIR)/$$fault.log; \
	  status=$$?; \
	  grep -h -e 'FAIL' $(SCAN_FAULT_DIR)/$$fault.log | head -3; \
	  test $$status -eq 1 && grep -q '^scan shift sfu_tile: FAIL' $(SCAN_FAULT_DIR)/$$fault.log || exit 1; \
	done

# four-state reset of the RTL and the synthesized netlist
RESET_RTL ?= rtl/sfu_pkg.sv $(filter-out rtl/sfu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESET_RTL_MODELS = $(SRAM_MODEL) tests/models/ICGx1_ASAP7_75t_R.sv tests/models/AO22x1_ASAP7_75t_R.sv \
	tests/models/INVx1_ASAP7_75t_R.sv
RESET_NETLISTS ?= $(SYNTH_DIR)/sfu_top/sfu_top.v $(SYNTH_DIR)/sfu_tile/sfu_tile.v

RESET_XCHECK = SIMULATE="$(SIMULATE)" CELL_MODELS="$(CELL_MODELS)" SRAM_MODEL=$(SRAM_MODEL) \
	RTL_MODELS="$(RESET_RTL_MODELS)" bash scripts/reset_xcheck/run.sh

reset-xcheck: $(LVT_CELLS)
	RTL_FILES="$(RESET_RTL)" NETLISTS="$(RESET_NETLISTS)" $(RESET_XCHECK) $(SIM_CHECKS_DIR)/reset

# The check has to fail on a copy of the RTL whose core enable bit has lost
# its reset.
RESET_FAULT_DIR = $(SIM_CHECKS_DIR)/reset_fault

reset-xcheck-fault:
	rm -rf $(RESET_FAULT_DIR)
	mkdir -p $(RESET_FAULT_DIR)/rtl
	cp $(RESET_RTL) $(RESET_FAULT_DIR)/rtl
	sed -i "/enable_q <= 1'b0;/d" $(RESET_FAULT_DIR)/rtl/sfu_reg_if_core.sv
	! cmp -s rtl/sfu_reg_if_core.sv $(RESET_FAULT_DIR)/rtl/sfu_reg_if_core.sv
	status=0; \
	RTL_FILES="$(addprefix $(RESET_FAULT_DIR)/,$(RESET_RTL))" NETLISTS= $(RESET_XCHECK) $(RESET_FAULT_DIR)/run \
	  > $(RESET_FAULT_DIR)/run.log || status=$$?; \
	grep -h -m1 'after rst_n' $(RESET_FAULT_DIR)/run.log; \
	grep -h 'FAIL' $(RESET_FAULT_DIR)/run.log; \
	test $$status -eq 1 && grep -q '^reset xcheck: FAIL' $(RESET_FAULT_DIR)/run.log
