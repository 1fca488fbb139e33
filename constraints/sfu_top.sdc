source /opt/signoff/sdc.tcl

set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "sfu_top.sdc: unknown mode $sdc_mode"
}

# clocks
# The functional period of clk is 938 ps in the base grade (1,066 MHz). The
# 1,200 MHz grade sets SFU_CLK_PS to 833. Port delays stay the same in ps in
# both grades, and the bounds below that span one clk period follow it.
set clk_period 938
if {[info exists ::env(SFU_CLK_PS)]} {
  set clk_period $::env(SFU_CLK_PS)
}
if {$sdc_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
} else {
  create_clock -name clk -period $clk_period [get_ports clk]
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the table SRAMs have a typical view only, so they take a 10% derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# test pins
# Functional mode holds scan_en and test_mode at 0. Shift mode holds both at 1,
# which selects every scan input, opens the clock gates and passes the reset
# pins straight through their synchronizers.
set test_value [expr {$sdc_mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# port electricals
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# operand and result ports
set operands [get_ports {op_valid op_code* op_tag* op_mask* op_data*}]
set results [get_ports {op_ready res_*}]
set_input_delay {*}$core_side -max 375 $operands
set_input_delay {*}$core_side -min 0 $operands
set_output_delay {*}$core_side -max 420 $results
set_output_delay {*}$core_side -min 0 $results

# register port
set requests [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set replies [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_side -max 2500 $requests
set_input_delay {*}$register_side -min 0 $requests
set_output_delay {*}$register_side -max 2500 $replies
set_output_delay {*}$register_side -min 0 $replies

# resets
# An asynchronous reset has no clock of its own. Its arrival counts from the
# clock's source, not from the mean arrival at the registers, so that the
# bounds below measure the wire and the gates alone.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# Each reset is asserted at once through its synchronizer's clear pins and
# released on a synchronized edge, so its wire is only bounded, to one period
# of its clock, and no hold check applies. In shift mode test_mode passes the
# pins straight through, and the tester holds them still during a shift.
if {$sdc_mode eq "shift"} {
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 10000
  set_false_path -hold -from [get_ports reg_rst_n]
} else {
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 5000
  set_false_path -hold -from [get_ports reg_rst_n]

  # The synchronizers' cleared outputs gate op_ready, res_valid and reg_ack at
  # the pins from the moment a reset falls. The bound includes the output
  # delay, so each gate closes before the receiver's next edge. The path runs
  # through the clear arcs of the synchronizers' flops, which the timer
  # searches only when this variable is set.
  set ::sta_preset_clear_arcs_enabled 1
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {op_ready res_valid}] $clk_period
  set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports reg_ack] 5000

  # The register side's registers take the same cleared output through the
  # masks of its two requests, bounded by the 5 ns from reg_rst_n above. A
  # register that takes the edge at the wrong moment belongs to a transfer
  # whose acknowledge the master never sees, which the testbench's cut sweep
  # (+sweep=cut) checks at every offset.
}

# scan chains
set core_chains {}
set core_chain_ends {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chains "scan_in\[$chain\]"
  lappend core_chain_ends "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max 2000 [get_ports $core_chains]
set_input_delay {*}$core_side -min 0 [get_ports $core_chains]
set_output_delay {*}$core_side -max 2000 [get_ports $core_chain_ends]
set_output_delay {*}$core_side -min 0 [get_ports $core_chain_ends]
set_input_delay {*}$register_side -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_side -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[16]}]
if {$sdc_mode eq "func"} {
  # Functional mode holds scan_en at 0, so no flop takes its scan input and
  # the chain ports carry nothing that a functional edge captures. Shift mode
  # times them at 10 ns.
  set_false_path -setup -from [get_ports scan_in*]

  # The chain outputs are tied low until the layout swaps in scan flops and
  # stitches the chains, and carry the last flop of each chain from then on.
  set chain_ends [llength [get_cells -quiet -hierarchical -filter {ref_name =~ SDF*} *]]
  if {$chain_ends > 0} {
    set_false_path -setup -to [get_ports scan_out*]
  }
}

# clk and reg_clk crossing
# The request and acknowledge each pass a two-flop synchronizer. The command
# word is held stable while the request is high and the read-back word while
# the acknowledge is high, so every crossing path is bounded to one clk period
# and needs no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
