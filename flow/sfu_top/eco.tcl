source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

# the settings of the base's routing and repair stages
set ::sta_preset_clear_arcs_enabled 1
source $::env(ROUTER_SETTINGS_TCL)
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set eco_cells {}
set eco_loads {}
source $::env(ECO_NETS_TCL)
if {[llength $eco_cells] == 0 || [llength $eco_loads] == 0} {
  error "the ECO's net file names no cell"
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The router's state of the routed database is loaded first, so that the
# slack before the change is estimated as it is after it.
remove_fillers
global_route -start_incremental

# slack through the nets that the new cells take, before the change
set literal_pins {}
foreach cell $eco_cells {
  foreach {pin name} [lindex $cell 2] {
    if {[string match eco_* $name]} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend literal_pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set literal_pins [lsort -unique $literal_pins]
puts "ECO: slack through the literal nets before the change"
estimate_parasitics -global_routing
report_checks -through $literal_pins -path_delay max -format end -group_path_count 1
report_checks -through $literal_pins -path_delay min -format end -group_path_count 1

# every cell of the start layout stays where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# new cells and nets
set touched {}
foreach cell $eco_cells {
  lassign $cell name master_name connections output
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    set net [net_of $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect [net_of $output]
    }
  }
  dict set touched $output 1
}
foreach load $eco_loads {
  lassign $load load_name pin net_name
  set load_inst [$block findInst $load_name]
  if {$load_inst eq "NULL"} {
    error "no instance $load_name"
  }
  set iterm [$load_inst findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [net_of $net_name]
  dict set touched $net_name 1
}

# Each new cell starts at the mean place of the cells that it joins, and the
# legalizer then moves only the new cells into free sites.
foreach cell $eco_cells {
  lassign $cell name
  set inst [$block findInst $name]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [place_of $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}
foreach cell $eco_cells {
  set inst [$block findInst [lindex $cell 0]]
  if {[$inst getPlacementStatus] eq "NONE"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[[$other getInst] getPlacementStatus] ne "NONE"} {
            $inst setLocation {*}[place_of [$other getInst]]
          }
        }
      }
    }
    $inst setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach cell $eco_cells {
  set inst [$block findInst [lindex $cell 0]]
  lassign [$inst getLocation] x y
  puts "ECO: [lindex $cell 0] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# touched nets only are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO: [dict size $touched] nets routed again"

# timing of the changed paths, repaired only where they miss
estimate_parasitics -global_routing
set new_pins {}
foreach cell $eco_cells {
  lappend new_pins {*}[get_pins -of_objects [get_cells [lindex $cell 0]] -filter "direction == output"]
}
puts "ECO: slack through the new cells"
report_checks -through $new_pins -path_delay max -format end -group_path_count 1
report_checks -through $new_pins -path_delay min -format end -group_path_count 1
report_checks -through $literal_pins -path_delay max -format end -group_path_count 1
report_checks -through $literal_pins -path_delay min -format end -group_path_count 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps after global routing" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$setup < 0 || $hold < 0} {
  repair_timing -setup_margin 0 -hold_margin 0
  puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps after repair" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# detailed routing, as the base's route stage
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1 -drc_report_iter_step 5]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas

# fill again where no cell stands
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
