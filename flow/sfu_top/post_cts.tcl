source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

# The tree stays as built and where it was placed. Repair would otherwise
# delay clock branches to win setup, such as the IN gates' branches on
# op_valid, and legalizing around thousands of hold buffers would stretch its
# wires, either of which moves the port registers away from the mean arrival
# that their budgets count from.
set block [ord::get_db_block]
set wave [list [[$block findBTerm clk] getNet] [[$block findBTerm reg_clk] getNet]]
set held 0
set seen {}
while {[llength $wave]} {
  set next {}
  foreach net $wave {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
      }
      incr held
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set wave $next
}
puts "clock tree: $held cells held"

# Port budgets count from the mean clock arrival, which the SDC finds only
# once the tree is built, so it is read again before timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# The scan paths are timed only with scan_en free, so that hold repair also
# covers shift mode.
unset_case_analysis [get_ports scan_en]

# Hold repair may use the kit's delay cells, which the platform's list bars
# with its weak cells. Most hold ends are the operand inputs, which need about
# 60 ps at FF against the port reference's early arrival, and a delay cell
# gives up to three buffers' worth.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
