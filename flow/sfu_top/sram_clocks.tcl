source [file join [file dirname [info script]] clock_arrival.tcl]

# Each SRAM takes its clock from its own slot's tree about 40 ps ahead of the
# feeder's registers at FF, which covers its 50 ps input hold without a buffer
# on each of its inputs. A buffer of its own beside the pin takes the clock
# from the latest net of the tap's tree, ahead of every clock gate, that is
# still early enough, so that the SRAM's 25 fF pin slows no register's branch.
# That buffer is RVT, like the clock gates ahead of the registers, so that the
# lead is about the same at SS as at FF. It drives the SRAM's clock gate,
# which stands at the pin, and delay buffers after the gate make up the rest.
set block [ord::get_db_block]
set sram_lead 40.0
set tolerance 6.0
set delay_cell BUFx2_ASAP7_75t_L
set pin_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128" || ![regexp {^u_ram_(\d+)\.} [$inst getName] -> slot]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set pin_name [$inst getName]/clk
  set gate_clock ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set gate_clock [[$iterm getInst] findITerm CLK]
    }
  }
  if {$gate_clock eq ""} {
    error "sram clock: no clock gate drives $pin_name"
  }
  if {[$gate_clock getNet] ne "NULL"} {
    continue
  }

  # The RTL's gate is the smallest, whose edge at the SRAM's 25 fF pin was
  # 386 ps at SS against the 320 ps slew limit.
  [$gate_clock getInst] swapMaster $gate_master
  set target [expr {[flop_arrival "u_feeder_$slot.*" fast] - $sram_lead}]

  # the SRAM's own buffer beside its pin
  set box [$clock_pin getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMin]] - 3.0}]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set driver [odb::dbInst_create $block $pin_master sram_clock_${slot}_buffer]
  set pin_net [odb::dbNet_create $block sram_clock_$slot]
  $pin_net setSigType CLOCK
  [$driver findITerm Y] connect $pin_net
  $gate_clock connect $pin_net
  $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $driver setPlacementStatus PLACED
  set input [$driver findITerm A]

  # latest early enough net first
  set ranked {}
  foreach net [ungated_nets [$block findNet clk_tap_$slot]] {
    set time [clock_arrival [driver_pin $net] fast]
    if {$time ne "" && $time <= $target + $tolerance} {
      lappend ranked [list $time $net]
    }
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  lappend ranked [list 0 [$block findNet clk_tap_$slot]]
  foreach item $ranked {
    $input connect [lindex $item 1]
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins $pin_name] fast]
    if {$arrival <= $target + $tolerance} {
      break
    }
    $input disconnect
  }
  if {[$input getNet] eq "NULL"} {
    $input connect [$block findNet clk_tap_$slot]
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins $pin_name] fast]
  }
  set source [[$input getNet] getName]

  # delay buffers at the pin
  set delays 0
  while {$target - $arrival > $tolerance && $delays < 8} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin_name] \
      -location [list $x $y] -buffer_name sram_clock_delay_$slot -net_name sram_clock_delayed_$slot
    incr delays
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins $pin_name] fast]
  }
  set_dont_touch [get_cells sram_clock_${slot}_buffer]
  if {$delays} {
    set_dont_touch [get_cells sram_clock_delay_${slot}*]
  }
  puts [format "sram clock: %s from %s with %d delay buffers, %.1f ps at FF, %.1f ps ahead of the feeder" \
    $pin_name $source $delays $arrival [expr {$target + $sram_lead - $arrival}]]
}

# delay buffers legalized before the tree is fixed in place
detailed_placement
