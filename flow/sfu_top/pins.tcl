source [file join [file dirname [info script]] slots.tcl]

set port_names [lmap bterm [$block getBTerms] {$bterm getName}]

proc bus_bits {port_names bus} {
  set bits [lsearch -all -inline -regexp $port_names "^${bus}\\\[\[0-9\]+\\\]\$"]
  if {[llength $bits] == 0} {
    error "no port of bus $bus"
  }
  return [lsort -dictionary $bits]
}

# south edge, in the collector's order
set op_data [bus_bits $port_names op_data]
set res_data [bus_bits $port_names res_data]
set lane_count [expr {[llength $op_data] / 32}]
set south {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set first [expr {32 * $lane}]
  set last [expr {$first + 31}]
  lappend south {*}[lrange $op_data $first $last] {*}[lrange $res_data $first $last]
}
foreach {operand result} {op_mask res_mask op_tag res_tag} {
  foreach operand_bit [bus_bits $port_names $operand] result_bit [bus_bits $port_names $result] {
    lappend south $operand_bit $result_bit
  }
}
lappend south {*}[bus_bits $port_names op_code] op_valid op_ready res_valid

# west edge
# clk stands alone at the height of the clock trunk. Scan and the core reset
# go below it, the register port above it, next to the register interface.
set west_low {scan_en test_mode}
foreach scan_input [bus_bits $port_names scan_in] scan_output [bus_bits $port_names scan_out] {
  lappend west_low $scan_input $scan_output
}
lappend west_low rst_n
set west_high {reg_clk reg_rst_n reg_req reg_we reg_ack}
lappend west_high {*}[bus_bits $port_names reg_addr]
foreach write_bit [bus_bits $port_names reg_wdata] read_bit [bus_bits $port_names reg_rdata] {
  lappend west_high $write_bit $read_bit
}

proc place_row {names edge layers from to fixed} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    set length [expr {12 * $width}]
    set position [expr {$from + $step * $index}]
    if {$edge eq "south"} {
      lassign [$grid getGridPatternX 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternY 0] origin lines pitch
    }
    set origin [ord::dbu_to_microns $origin]
    set pitch [ord::dbu_to_microns $pitch]
    set position [expr {$origin + $pitch * round(($position - $origin) / $pitch)}]
    set depth [expr {$fixed + $length / 2}]
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $position $depth] \
        -pin_size [list $width $length]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $depth $position] \
        -pin_size [list $length $width]
    }
    incr index
  }
}

set edge_margin 2.0
place_row $south south {M5 M7} [expr {$die_x0 + $edge_margin}] [expr {$die_x1 - $edge_margin}] $die_y0
place_row $west_low west {M4 M6} [expr {$band_y0 + $edge_margin}] [expr {$clock_y - $edge_margin}] $die_x0
place_row clk west M6 $clock_y $clock_y $die_x0
place_row $west_high west {M6 M4} [expr {$clock_y + $edge_margin}] [expr {$band_y1 - $edge_margin}] $die_x0

# every port placed
set placed [concat $south $west_low clk $west_high]
foreach name $port_names {
  if {[lsearch -exact $placed $name] < 0} {
    error "port $name has no place in the pin order"
  }
}

# pin-order file for the integrator
set order_file [open $::env(PIN_ORDER_FILE) w]
puts $order_file "order,port,edge,layer,x_um,y_um"
set index 0
foreach {edge names} [list south $south west [concat $west_low clk $west_high]] {
  foreach name $names {
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $order_file [format "%d,%s,%s,%s,%.3f,%.3f" $index $name $edge \
      [[$box getTechLayer] getName] $x $y]
    incr index
  }
}
close $order_file
