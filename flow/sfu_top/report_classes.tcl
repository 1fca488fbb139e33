# worst setup path of each path class of the top, at SS
# A class with no path fails the report, since a renamed pin would otherwise
# drop it unseen.
proc report_path_classes {report} {
  set classes [list \
    input      [list -from [get_ports {op_valid op_code* op_tag* op_mask* op_data*}]] \
    output     [list -from [all_registers -clock_pins] -to [get_ports {op_ready res_*}]] \
    reset_gate [list -from [get_ports rst_n] -to [get_ports {op_ready res_valid}]] \
    sram_addr  [list -to [get_pins {u_ram_*/addr_in* u_ram_*/ce_in u_ram_*/we_in}]] \
    sram_read  [list -from [get_pins {u_ram_*/rd_out*}] -to [get_pins {u_tile_*/coef_*}]] \
    tile_in    [list -to [get_pins {u_tile_*/in_*}]] \
    tile_out   [list -from [get_pins {u_tile_*/out_*}]]]
  set period [get_property [get_clocks clk] period]
  set summary [open $report a]
  puts $summary [format "\n%-11s %9s %9s %7s  %s" class slack need "of clk" endpoint]
  foreach {name arguments} $classes {
    set path [lindex [find_timing_paths -path_delay max -scenes slow {*}$arguments -group_path_count 1] 0]
    if {$path eq ""} {
      close $summary
      error "path class $name has no timed path"
    }
    set slack [sta::time_sta_ui [$path slack]]
    set need [expr {$period - $slack}]
    puts $summary [format "%-11s %9.1f %9.1f %6.1f%%  %s" $name $slack $need [expr {100.0 * $need / $period}] \
      [get_full_name [[$path vertex] pin]]]
  }
  close $summary
  foreach {name arguments} $classes {
    set summary [open $report a]
    puts $summary "\nworst $name path"
    close $summary
    report_checks -path_delay max -scenes slow {*}$arguments -fields {slew capacitance fanout} -digits 1 >> $report
  }
}
