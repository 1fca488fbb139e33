# the 1,200 MHz grade
# `make GRADE=1200 TARGET` builds TARGET for the grade: the same rules as the
# base grade, with the grade's clock, configurations and build folders.
GRADE_DIR := $(abspath build/grade_1200)
export SFU_CLK_PS = 833

STAMP_DIR = $(GRADE_DIR)/stamps
SYNTH_DIR = $(GRADE_DIR)/synth
ECO_DIR = $(GRADE_DIR)/eco
REGISTER_DIR = $(GRADE_DIR)/eco_register
REGISTER_START = $(TOP_RESULTS)

# levels
# The tile is the base grade's RTL. The top is synthesized in a patched copy
# of the checkout, with release 1.2's change, and the register-reset ECO goes
# into its routed layout.
TILE_LEVEL = sfu_tile_1200
TILE_WORK = $(GRADE_DIR)/flow_tile
TILE_CONFIG = flow/sfu_tile_1200/config.mk
TOP_LEVEL = sfu_top_1200
TOP_WORK = $(GRADE_DIR)/flow_top
TOP_CONFIG = flow/sfu_top_1200/config.mk
SYNTH_TOP_SOURCE = $(ECO_DIR)/src
# Set here, not taken from the environment, where a make of the base grade
# that calls this one has exported its own netlist.
export TOP_NETLIST = $(SYNTH_DIR)/sfu_top/sfu_top.v
SYNTH_TOP_INPUTS = eco/sine_negative_zero.patch

# the grade's own hooks, which the stages' stamps follow
GRADE_FLOW_SCRIPTS = $(wildcard flow/sfu_tile_1200/*.tcl flow/sfu_top_1200/*.tcl) flow/common/slvt_hold_guard.tcl

# SLVT cells come in only by the layout's setup repair. No buffer may be SLVT,
# so that hold repair never takes one.
GRADE_DONT_USE = BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
export EQUIVALENCE_VT = LVT RVT SLVT

# checks
CHECK_DIR = $(GRADE_DIR)/own_checks
CHECK_TILE_RESULTS = $(TILE_WORK)/results/asap7/sfu_tile/base
CHECK_TOP_RESULTS = $(TOP_WORK)/results/asap7/sfu_top/base
SIM_CHECKS_DIR = $(GRADE_DIR)/sim_checks
EQUIVALENCE_DIR = $(GRADE_DIR)/equivalence
RESET_RTL = $(ECO_DIR)/src/rtl/sfu_pkg.sv $(filter-out %/sfu_pkg.sv,$(sort $(wildcard $(ECO_DIR)/src/rtl/*.sv)))
ECO_CHECK_DIR = $(GRADE_DIR)/own_checks_eco
ECO_SIM_CHECKS_DIR = $(GRADE_DIR)/sim_checks_eco

# the patched copy comes before the top's synthesis
GRADE_SOURCE = $(ECO_DIR)/src/design.json

# the sign-off command's design files of the grade's levels
GRADE_TILE_DESIGN = $(GRADE_DIR)/sfu_tile_1200.json
GRADE_TOP_DESIGN = $(GRADE_DIR)/sfu_top_1200.json
GRADE_TOP_ECO = eco-register

$(GRADE_DIR)/sfu_tile_1200.json: designs/sfu_tile.json scripts/grade/design.py
	mkdir -p $(@D)
	python3 scripts/grade/design.py $< $@ 0.833 $(TILE_CONFIG)

$(GRADE_DIR)/sfu_top_1200.json: $(REGISTER_DIR)/design.json scripts/grade/design.py
	mkdir -p $(@D)
	python3 scripts/grade/design.py $< $@ 0.833 $(TOP_CONFIG)

# hand-off of the grade's ECO top
HANDOFF_TILE_LEVEL = sfu_tile_1200
HANDOFF_TOP_LEVEL = sfu_top_1200
