source /opt/signoff/sdc.tcl

set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "sfu_tile.sdc: unknown mode $sdc_mode"
}

# core clock
# The functional period is 938 ps in the base grade (1,066 MHz). The 1,200 MHz
# grade sets SFU_CLK_PS to 833; the port budgets below are fixed delays of the
# band and the SRAM, and stay the same in both grades.
set functional_period 938
if {[info exists ::env(SFU_CLK_PS)]} {
  set functional_period $::env(SFU_CLK_PS)
}
set clock_period [expr {$sdc_mode eq "shift" ? 10000 : $functional_period}]
create_clock -name clk -period $clock_period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is 0 in functional mode and holds every flop on its scan input in
# shift mode, where it is also the clock gates' test enable
set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# port electricals
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# feeder lane register
# The band launches in_ one edge before T1 takes it: 90 ps of scan flop
# clock-to-output and up to 150 um of buffered band wire (about 140 ps), 240 ps
# with the 5% derate, are budgeted at 350 ps, which leaves the tile 560 ps.
set_input_delay {*}$outside -max 350 [get_ports {in_valid in_interp in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_interp in_data*}]

# table SRAM
# coef_ is the SRAM's 218 ps access with the 10% derate of its typical-only
# view (240 ps) and up to 30 um from its read-data pins (40 ps). The SRAM's
# early clock is not counted, so the budget of 350 ps keeps it as margin.
set_input_delay {*}$outside -max 350 [get_ports coef_data*]
set_input_delay {*}$outside -min 0 [get_ports coef_data*]

# collector
# out_ crosses up to 150 um of band to the gather, delay-line and OUT
# registers and passes the OUT select first, about 220 ps with derate, budgeted
# at 400 ps, which leaves the tile 510 ps after its T8 clock edge.
set_output_delay {*}$outside -max 400 [get_ports out_data*]
set_output_delay {*}$outside -min 0 [get_ports out_data*]

# reset
# rst_n is the synchronous reset from the top's reset synchronizer, buffered
# across the band, so it gets 450 ps and leaves 460 ps for the tile's own
# fan-out to its control flops.
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max 350 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
