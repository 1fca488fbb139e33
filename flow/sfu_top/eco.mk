ECO_PATCH = eco/sine_negative_zero.patch
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(abspath $(ECO_DIR)/synth)
ECO_WORK = $(abspath $(ECO_DIR)/flow)
ECO_RESULTS = $(ECO_WORK)/results/asap7/sfu_top/eco
ECO_LOGS = $(ECO_WORK)/logs/asap7/sfu_top/eco
ECO_LIBS = $(wildcard $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach vt,L R SL,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))

FLOW_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_TOP_DIR)/config.mk \
	WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
	OPENROAD_EXE=$(PNR_EXE) ROUTER_SETTINGS_TCL=$(TOP_ROUTER_SETTINGS) \
	$(if $(FLOW_DONT_USE),DONT_USE_CELLS="$(FLOW_DONT_USE)")

.PHONY: eco-top eco-source eco-synth eco-difference eco-checks

eco-top: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.sdc $(ECO_SYNTH_DIR)/sfu_top/sfu_top.v $(ECO_DIR)/design.json

# the patched copy of the project's sources, and its vectors checked against
# its model
$(STAMP_DIR)/eco-source.sha: STAMP_FILES = $(ECO_PATCH) $(RTL) $(wildcard model/*.c model/*.h model/Makefile) \
	$(wildcard tb/*.sv) $(wildcard tests/cases/* tests/models/*) design.json designs/sfu_tile.json \
	$(wildcard constraints/*.sdc) tools/synth.tcl

eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(STAMP_DIR)/eco-source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json designs constraints tools $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	$(MAKE) --no-print-directory -C $(ECO_SRC)/model check-cases

# the sign-off command's design file for a patched copy: the same design,
# with its files, bench and vectors taken from the copy
MOVED_DESIGN = python3 -c 'import json, sys; \
	  source = sys.argv[1]; \
	  design = json.load(open(source + "/design.json")); \
	  moved = lambda path: source + "/" + path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["model"] = moved(design["model"]); \
	  bench = design["bench"]; \
	  bench["files"] = [moved(path) for path in bench["files"]]; \
	  bench["data"] = [moved(path) for path in bench["data"]]; \
	  bench["plusargs"] = [words + " +cases=" + moved("tests/cases") for words in bench["plusargs"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)'

$(ECO_DIR)/design.json: $(ECO_SRC)/design.json
	$(MOVED_DESIGN) $(ECO_SRC) $@

# synthesis of the patched top, the reference of the ECO's equivalence
eco-synth: $(ECO_SYNTH_DIR)/sfu_top/sfu_top.v

$(ECO_SYNTH_DIR)/sfu_top/sfu_top.v: $(ECO_SRC)/design.json
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && $(call SYNTHESIZE,sfu_top,$(ECO_SYNTH_DIR)/sfu_top) > $(ECO_SYNTH_DIR)/sfu_top.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH_DIR)/sfu_top.log; exit 1)

# The base's synthesis against the patched RTL names the registers whose
# next state the patch changes, and nothing else may differ.
ECO_CHANGED = $(foreach feeder,0 1 2 3 4 5 6 7,u_feeder_$(feeder).lane_q[28] u_feeder_$(feeder).lane_q[29])

eco-difference: $(ECO_DIR)/difference.txt

$(ECO_DIR)/difference.txt: $(ECO_SRC)/design.json $(SYNTH_DIR)/sfu_top/sfu_top.v
	{ $(call ECO_DIFFERENCE,$(ECO_SRC),$(SYNTH_DIR)/sfu_top/sfu_top.v,$(SYNTH_DIR)/sfu_top/stages,$(ECO_DIR)/difference,$(ECO_CHANGED)); } > $@.new
	mv $@.new $@
	tail -1 $@

# the nets of the change in the base's routed netlist
$(STAMP_DIR)/eco-nets.sha: STAMP_FILES = $(FLOW_TOP_DIR)/eco_nets.py

$(ECO_DIR)/nets.tcl: $(TOP_RESULTS)/6_final.def $(STAMP_DIR)/eco-nets.sha $(ECO_DIR)/difference.txt
	mkdir -p $(ECO_DIR)
	printf '%s\n' $(addprefix "read_lef ",$(TOP_PICTURE_LEFS)) "read_def $(TOP_RESULTS)/6_final.def" \
	  "write_verilog $(abspath $(ECO_DIR)/base.v)" > $(ECO_DIR)/base_netlist.tcl
	openroad -no_init -exit $(ECO_DIR)/base_netlist.tcl > $(ECO_DIR)/base_netlist.log 2>&1
	python3 $(FLOW_TOP_DIR)/eco_nets.py $(ECO_DIR)/base.v $(ECO_LIBS) > $@.new
	mv $@.new $@

# the ECO on a copy of the base's routed database
$(STAMP_DIR)/eco-flow.sha: STAMP_FILES = $(FLOW_TOP_DIR)/eco.tcl $(FLOW_TOP_DIR)/config.mk $(TOP_ROUTER_SETTINGS) $(TOP_SDC)

$(ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(ECO_DIR)/nets.tcl $(STAMP_DIR)/eco-flow.sha
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(FLOW_ECO) run RUN_SCRIPT=$(FLOW_TOP_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_NETS_TCL=$(abspath $(ECO_DIR)/nets.tcl) \
	  > /dev/null || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	test -f $@
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

# The final report takes the constraints of the fill stage, and the stock
# flow copies them only from a routing stage, which the ECO has not.
$(ECO_RESULTS)/6_final.sdc: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $@

# final report, extraction and the GDS merge of the stock flow
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_ECO) do-6_report do-gds > $(ECO_LOGS)/6_final.make.log 2>&1 || { tail -20 $(ECO_LOGS)/6_final.make.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_WORK)/final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_WORK)/final.def IMAGE_FILE=$(ECO_WORK)/sfu_top_eco_routed.png \
	  PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	  openroad -no_init -exit $(FLOW_TOP_DIR)/picture.tcl > $(ECO_WORK)/picture_routed.log 2>&1

# The register-reset ECO goes into the base grade's sine ECO and into the
# 1,200 MHz grade's routed top. Its copy takes both patches.
REGISTER_PATCH = eco/register_reset_cut.patch
REGISTER_DIR ?= build/eco_register
REGISTER_START ?= $(ECO_RESULTS)
REGISTER_SRC = $(REGISTER_DIR)/src
REGISTER_SYNTH_DIR = $(abspath $(REGISTER_DIR)/synth)
REGISTER_WORK = $(abspath $(REGISTER_DIR)/flow)
REGISTER_RESULTS = $(REGISTER_WORK)/results/asap7/sfu_top/eco_register
REGISTER_LOGS = $(REGISTER_WORK)/logs/asap7/sfu_top/eco_register

FLOW_REGISTER = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(REGISTER_WORK) FLOW_VARIANT=eco_register \
	OPENROAD_EXE=$(PNR_EXE) ROUTER_SETTINGS_TCL=$(TOP_ROUTER_SETTINGS) \
	$(if $(FLOW_DONT_USE),DONT_USE_CELLS="$(FLOW_DONT_USE)")

.PHONY: eco-register eco-register-source eco-register-synth eco-register-nets-fault eco-reset-fanout \
	eco-cut-sweeps eco-cut-sweeps-fault

eco-register: $(REGISTER_RESULTS)/6_final.gds $(REGISTER_RESULTS)/6_final.sdc $(REGISTER_SYNTH_DIR)/sfu_top/sfu_top.v \
	$(REGISTER_DIR)/design.json

$(STAMP_DIR)/eco-register-source.sha: STAMP_FILES = $(REGISTER_PATCH)

eco-register-source: $(REGISTER_SRC)/design.json

$(REGISTER_SRC)/design.json: $(ECO_SRC)/design.json $(STAMP_DIR)/eco-register-source.sha
	rm -rf $(REGISTER_SRC)
	mkdir -p $(REGISTER_DIR)
	cp -r $(ECO_SRC) $(REGISTER_SRC)
	patch -d $(REGISTER_SRC) -p1 -s --no-backup-if-mismatch < $(REGISTER_PATCH)

$(REGISTER_DIR)/design.json: $(REGISTER_SRC)/design.json
	$(MOVED_DESIGN) $(REGISTER_SRC) $@

# synthesis of the patched top, the reference of the ECO's equivalence
eco-register-synth: $(REGISTER_SYNTH_DIR)/sfu_top/sfu_top.v

$(REGISTER_SYNTH_DIR)/sfu_top/sfu_top.v: $(REGISTER_SRC)/design.json
	mkdir -p $(REGISTER_SYNTH_DIR)
	cd $(REGISTER_SRC) && $(call SYNTHESIZE,sfu_top,$(REGISTER_SYNTH_DIR)/sfu_top) > $(REGISTER_SYNTH_DIR)/sfu_top.log 2>&1 \
	  || (tail -20 $(REGISTER_SYNTH_DIR)/sfu_top.log; exit 1)

# the nets of the change in the start layout's netlist
$(STAMP_DIR)/eco-register-nets.sha: STAMP_FILES = $(FLOW_TOP_DIR)/eco_register_nets.py $(FLOW_TOP_DIR)/eco_nets.py

$(REGISTER_DIR)/nets.tcl: $(REGISTER_START)/6_final.def $(STAMP_DIR)/eco-register-nets.sha
	mkdir -p $(REGISTER_DIR)
	printf '%s\n' $(addprefix "read_lef ",$(TOP_PICTURE_LEFS)) "read_def $(REGISTER_START)/6_final.def" \
	  "write_verilog $(abspath $(REGISTER_DIR)/start.v)" > $(REGISTER_DIR)/start_netlist.tcl
	openroad -no_init -exit $(REGISTER_DIR)/start_netlist.tcl > $(REGISTER_DIR)/start_netlist.log 2>&1
	python3 $(FLOW_TOP_DIR)/eco_register_nets.py $(REGISTER_DIR)/start.v $(ECO_LIBS) > $@.new
	mv $@.new $@

# the ECO on a copy of the start layout's database
$(REGISTER_RESULTS)/6_1_fill.odb: $(REGISTER_START)/6_final.odb $(REGISTER_DIR)/nets.tcl $(STAMP_DIR)/eco-flow.sha
	rm -rf $(REGISTER_WORK)
	mkdir -p $(REGISTER_RESULTS) $(REGISTER_LOGS)
	cp $(REGISTER_START)/6_final.odb $(REGISTER_RESULTS)/6_0_start.odb
	cp $(REGISTER_START)/6_final.sdc $(REGISTER_RESULTS)/6_0_start.sdc
	$(FLOW_REGISTER) run RUN_SCRIPT=$(FLOW_TOP_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_NETS_TCL=$(abspath $(REGISTER_DIR)/nets.tcl) \
	  > /dev/null || { tail -20 $(REGISTER_LOGS)/6_0_eco.log; exit 1; }
	test -f $@
	cp $(REGISTER_START)/6_final.sdc $(REGISTER_RESULTS)/6_1_fill.sdc

$(REGISTER_RESULTS)/6_final.sdc: $(REGISTER_RESULTS)/6_1_fill.odb
	cp $(REGISTER_RESULTS)/6_1_fill.sdc $@

$(REGISTER_RESULTS)/6_final.gds: $(REGISTER_RESULTS)/6_1_fill.odb
	$(FLOW_REGISTER) do-6_report do-gds > $(REGISTER_LOGS)/6_final.make.log 2>&1 || { tail -20 $(REGISTER_LOGS)/6_final.make.log; exit 1; }
	cp $(REGISTER_RESULTS)/6_final.def $(REGISTER_WORK)/final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(REGISTER_WORK)/final.def IMAGE_FILE=$(REGISTER_WORK)/sfu_top_routed.png \
	  PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	  openroad -no_init -exit $(FLOW_TOP_DIR)/picture.tcl > $(REGISTER_WORK)/picture_routed.log 2>&1

# The bench's cut sweep runs at clk 938 ps and reg_clk 5 ns. The other clock
# settings run here, and the fault run takes the RTL without the patch, where
# every run has to end in a failed bench.
eco-cut-sweeps: $(REGISTER_SRC)/design.json
	SIMULATE="$(SIMULATE)" bash scripts/cut_sweeps/run.sh $(REGISTER_SRC)/rtl $(REGISTER_SRC) $(REGISTER_DIR)/cut_sweeps

eco-cut-sweeps-fault: $(REGISTER_SRC)/design.json
	status=0; SIMULATE="$(SIMULATE)" bash scripts/cut_sweeps/run.sh $(ECO_SRC)/rtl $(REGISTER_SRC) $(REGISTER_DIR)/cut_sweeps_fault \
	  > $(REGISTER_DIR)/cut_sweeps_fault.log || status=$$?; \
	cat $(REGISTER_DIR)/cut_sweeps_fault.log; \
	test $$status -eq 1 && test $$(grep -c ': bench fail,' $(REGISTER_DIR)/cut_sweeps_fault.log) -eq 3

# the asynchronously asserted reset on the patched synthesis
eco-reset-fanout: $(REGISTER_SYNTH_DIR)/sfu_top/sfu_top.v
	mkdir -p $(REGISTER_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$< DESIGN=sfu_top \
	  sta -no_init -exit scripts/check_reset_fanout.tcl > $(REGISTER_DIR)/check_reset_fanout.log 2>&1 \
	  || { tail -5 $(REGISTER_DIR)/check_reset_fanout.log; exit 1; }
	tail -3 $(REGISTER_DIR)/check_reset_fanout.log

# The net finder has to stop on a netlist whose advance register carries
# another name.
eco-register-nets-fault: $(REGISTER_DIR)/nets.tcl
	sed 's/u_register_side\.advance_q/u_register_side.renamed_q/' $(REGISTER_DIR)/start.v > $(REGISTER_DIR)/start_fault.v
	! cmp -s $(REGISTER_DIR)/start.v $(REGISTER_DIR)/start_fault.v
	status=0; python3 $(FLOW_TOP_DIR)/eco_register_nets.py $(REGISTER_DIR)/start_fault.v $(ECO_LIBS) \
	  > $(REGISTER_DIR)/nets_fault.tcl || status=$$?; \
	grep -h "advance_q" $(REGISTER_DIR)/nets_fault.tcl | head -2; test $$status -eq 1

# the project's own checks on the ECO's top, as on the base's
# They run on the last ECO of each grade, with the RTL of both patches.
ECO_CHECK_DIR ?= build/own_checks_eco
ECO_SIM_CHECKS_DIR ?= build/sim_checks_eco
ECO_OWN_CHECKS = own-control-fanout-top own-slvt-share-top own-flat-timing-setup own-flat-timing-setup-shift \
	own-flat-timing-hold own-flat-timing-hold-shift own-reset-gate own-clock-slew-top-func own-clock-slew-top-shift
ECO_RTL = $(REGISTER_SRC)/rtl/sfu_pkg.sv $(filter-out %/sfu_pkg.sv,$(sort $(wildcard $(REGISTER_SRC)/rtl/*.sv)))

.PHONY: eco-own-checks eco-scan-shift eco-reset-xcheck eco-check-floorplan

eco-checks: eco-own-checks eco-scan-shift eco-reset-xcheck eco-check-floorplan eco-reset-fanout

eco-own-checks: $(REGISTER_RESULTS)/6_final.gds
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check CHECK_TOP_RESULTS=$(REGISTER_RESULTS) CHECK_DIR=$(ECO_CHECK_DIR) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO top failed:$$failed"; exit 1; fi; \
	echo "own checks of the ECO top passed"

eco-scan-shift: $(REGISTER_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(REGISTER_RESULTS)/6_final.def SIM_CHECKS_DIR=$(ECO_SIM_CHECKS_DIR)

# the patched RTL and the ECO's routed netlist with the tile's
eco-reset-xcheck: $(REGISTER_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory reset-xcheck RESET_RTL="$(ECO_RTL)" SIM_CHECKS_DIR=$(ECO_SIM_CHECKS_DIR) \
	  RESET_NETLISTS="$(REGISTER_RESULTS)/6_final.v $(SYNTH_DIR)/sfu_tile/sfu_tile.v"

eco-check-floorplan: $(REGISTER_RESULTS)/6_final.gds
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=sfu_top DEF_FILE=$(REGISTER_RESULTS)/6_final.def FLOW_CONFIG=$(FLOW_TOP_DIR)/config.mk \
	  MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_LEF)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# hand-off views of the last ECO's top, one corner a session, as the base's
ECO_VIEW_DIR = $(REGISTER_WORK)/views

.PHONY: views-top-eco

views-top-eco: $(ECO_VIEW_DIR)/sfu_top.lef

$(ECO_VIEW_DIR)/sfu_top.lef: $(REGISTER_RESULTS)/6_final.gds $(STAMP_DIR)/top-views.sha
	mkdir -p $(ECO_VIEW_DIR)
	sed '/set_driving_cell/d' $(TOP_SDC) > $(ECO_VIEW_DIR)/sfu_top_views.sdc
	for corner in slow typical fast; do \
	  $(FLOW_REGISTER) run RUN_SCRIPT=$(FLOW_TOP_DIR)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner TOP_VIEW_DIR=$(ECO_VIEW_DIR) TOP_VIEW_SDC=$(ECO_VIEW_DIR)/sfu_top_views.sdc \
	    TILE_TYPICAL_LIB=$(TILE_TYPICAL_LIB) > /dev/null || exit 1; \
	done

# The net finder has to stop on a netlist whose lane selects carry another
# name, since feeder 0's sign and zero then match no net.
.PHONY: eco-nets-fault

eco-nets-fault: $(ECO_DIR)/nets.tcl
	sed 's/u_issue\.slot_lane_select_q\[0\]/u_issue.renamed_q[0]/' $(ECO_DIR)/base.v > $(ECO_DIR)/base_fault.v
	! cmp -s $(ECO_DIR)/base.v $(ECO_DIR)/base_fault.v
	status=0; python3 $(FLOW_TOP_DIR)/eco_nets.py $(ECO_DIR)/base_fault.v $(ECO_LIBS) > $(ECO_DIR)/nets_fault.tcl || status=$$?; \
	grep -h ": 0 nets\|registers" $(ECO_DIR)/nets_fault.tcl | head -3; test $$status -eq 1
