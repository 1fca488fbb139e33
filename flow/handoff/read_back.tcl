source [file join [file dirname [info script]] .. .. scripts checks load.tcl]

set design [setting DESIGN]
set mode [setting SIGNOFF_MODE]
set folder [setting HANDOFF_FOLDER]

if {[catch {
  define_corners slow fast
  foreach corner {slow fast} {
    read_timing_libraries $corner
  }
  read_verilog [readable $folder/$design.v]
  link_design $design
  foreach corner {slow fast} {
    read_spef -corner $corner [readable $folder/${design}_$corner.spef]
  }
  set missing [missing_parasitics]

  # the SDC alone, where any message counts against it
  set sdc [readable $folder/${design}_$mode.sdc]
  sta::redirect_string_begin
  set stopped [catch {read_sdc $sdc} result]
  set messages [sta::redirect_string_end]
  puts $messages
  if {$stopped} {
    error "read_sdc stopped: $result"
  }
  set faults [regexp -all -line {^(Warning|Error)} $messages]

  set clocks [llength [all_clocks]]
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  check_setup
} error]} {
  puts "read back $design $mode: FAIL, $error"
  exit 1
}

puts "read back $design $mode: $clocks clocks, [string trim $setup], [string trim $hold],\
  $missing loaded drivers without parasitics, $faults messages from the SDC: [expr {$faults || !$clocks ? {FAIL} : {PASS}}]"
exit [expr {$faults || !$clocks ? 1 : 0}]
