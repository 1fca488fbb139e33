lassign $argv design out_dir package
if {$design ni {sfu_tile sfu_top} || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl sfu_tile|sfu_top OUT_DIR ?PACKAGE?"
}
if {$package eq ""} {
  set package rtl/sfu_pkg.sv
}
file mkdir $out_dir

# libraries
# SYNTH_VT names the threshold voltages that synthesis may map to: LVT and
# RVT unless set (the base grade).
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set vts {LVT RVT}
if {[info exists ::env(SYNTH_VT)]} {
  set vts $::env(SYNTH_VT)
}
foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
if {$design eq "sfu_top"} {
  read_liberty $lib_dir/fakeram_256x128.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef -library $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}

# The flow swaps every flop for its SDFH twin after the floorplan, so
# synthesis keeps to flops that have one and takes them from LVT alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* *DFF*_ASAP7_75t_R}
if {"SLVT" in $vts} {
  set_dont_use {*DFF*_ASAP7_75t_SL}
}
set_thread_count 4

# sources
set sources [list $package]
foreach file [lsort [glob rtl/*.sv]] {
  if {[file tail $file] ne "sfu_pkg.sv"} {
    lappend sources $file
  }
}
if {$design eq "sfu_top"} {
  read_rtl -top sfu_top -blackbox sfu_tile $sources
  set_reset_inputs {rst_n reg_rst_n}
} else {
  read_rtl -top sfu_tile $sources
  set_reset_inputs rst_n
}

# registers stay by name for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/$design.sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/$design.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_results
