source [file dirname [info script]]/load.tcl

set floor [setting RESET_GATE_SLACK_PS 0]
if {![string is double -strict $floor]} {
  error "RESET_GATE_SLACK_PS is not a number: $floor"
}
set floor [expr {max(0.0, $floor)}]

read_cells
define_corners slow
read_timing_libraries slow
read_layout
set missing [read_parasitics slow]
read_constraints

# The gate path leaves each reset synchronizer through the clear arc of its
# flops, which the timer searches only when asked to. The SDC asks in
# functional mode, and the check asks again so that it does not rest on that.
set ::sta_preset_clear_arcs_enabled 1

set worst {}
foreach {reset outputs} {rst_n {op_ready res_valid} reg_rst_n {reg_ack}} {
  foreach output $outputs {
    set paths [find_timing_paths -path_delay max -from [get_ports $reset] -to [get_ports $output]]
    if {![llength $paths]} {
      error "no timed path from $reset to $output"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set through {}
    foreach point $points {
      set pin [get_property $point pin]
      if {[string match *clear_q* [get_full_name $pin]]} {
        set through [get_full_name $pin]
        break
      }
    }
    if {$through eq ""} {
      error "the path from $reset to $output passes no synchronizer flop"
    }
    puts [format "%-10s %-10s arrival %7.1f ps  slack %7.1f ps  through %s" $reset $output $arrival $slack $through]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
}
verdict "reset_gate [setting DESIGN sfu_top]" \
  [format "worst slack %.1f ps, %d drivers without parasitics" $worst $missing] \
  [format "%.1f ps or more and none without" $floor] [expr {$worst >= $floor && !$missing}]
