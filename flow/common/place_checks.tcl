# The placed design must be fully constrained, legal and supplied. Each
# check collects its faults, and the step fails at the end if any were found.
set block [ord::get_db_block]
set faults {}

# The kit's FF RVT library lacks some XOR and XNOR arcs of its SS twin, and
# the timer warns about each such cell (STA-1122). Warnings that name a
# library cell as LIBRARY/CELL are about the kit, not this design, so they do
# not count. Nor does the note that a block's timing model sees scan_en held
# by case analysis (STA-3793): the tile's views keep their scan arcs on
# purpose, for shift mode at the top.
set libraries [lmap library [get_libs *] { get_name $library }]
proc design_warning {line libraries} {
  if {![regexp -nocase {warning} $line]} {
    return 0
  }
  if {[regexp {\[WARNING [A-Z]+-[0-9]+\]\s+([^/\s]+)/} $line -> prefix] && $prefix in $libraries} {
    return 0
  }
  if {[regexp {STA-3793} $line]} {
    return 0
  }
  return 1
}

# constraints as written, read again so that their warnings count
utl::teeStringBegin
read_sdc $::env(PROJECT_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[design_warning $line $libraries]} {
    lappend faults "constraints: $line"
  }
}

# every input, output and endpoint timed
set setup_file $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose > $setup_file
set channel [open $setup_file]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[design_warning $line $libraries]} {
    lappend faults "timing setup: $line"
  }
}

# legal placement
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_check_placement.rpt} message]} {
  lappend faults "placement: $message"
}

# macros placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on a net, and each supply net one connected grid
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr unsupplied] <= 10} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$unsupplied > 10} {
  lappend faults "supply: [expr {$unsupplied - 10}] more supply pins are not connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -error_file $::env(REPORTS_DIR)/3_grid_[$net getName].rpt} message]} {
      lappend faults "supply: [$net getName] grid: $message"
    }
  }
}

foreach fault $faults {
  puts "PLACE CHECK FAIL $fault"
}
if {[llength $faults]} {
  error "placement checks: [llength $faults] faults"
}
puts "placement checks: constraints, timing setup, placement, macros and supplies clean"
