set platform $::env(PLATFORM_DIR)

proc setting {name {default {}}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A limit from the command line can only tighten the requirement.
proc limit {name requirement} {
  set given [setting $name $requirement]
  if {![string is double -strict $given]} {
    error "$name is not a number: $given"
  }
  return [expr {min($requirement, $given)}]
}

proc readable {path} {
  if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
    error "cannot read '$path'"
  }
  return $path
}

proc read_cells {} {
  global platform
  read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor {L R SL} {
    read_lef [readable $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach lef [setting MACRO_LEFS] {
    read_lef [readable $lef]
  }
}

# Every threshold flavour is read, so that a netlist with any of them links.
proc read_timing_libraries {corner} {
  global platform
  set process [dict get {slow SS fast FF} $corner]
  foreach flavor {L R SL} {
    foreach name [list AO_${flavor}VT_${process}_nldm_211120.lib.gz INVBUF_${flavor}VT_${process}_nldm_220122.lib.gz \
        OA_${flavor}VT_${process}_nldm_211120.lib.gz SEQ_${flavor}VT_${process}_nldm_220123.lib \
        SIMPLE_${flavor}VT_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner [readable $platform/lib/NLDM/asap7sc7p5t_$name]
    }
  }
  foreach lib [setting MACRO_LIBS_[string toupper $corner]] {
    read_liberty -corner $corner [readable $lib]
  }
}

proc read_layout {} {
  read_def [readable [setting DEF_FILE]]
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "[setting DEF_FILE] holds no placed design"
  }
  puts "layout: [setting DEF_FILE]"
  return $block
}

# The stand-in parasitics of scripts/checks/views.tcl say so in comment lines
# of their header, which are shown with every result.
proc parasitics_note {spef} {
  set channel [open $spef]
  set notes {}
  while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
    if {[regexp {^//\s*(.*)} $line -> text]} {
      lappend notes $text
    }
  }
  close $channel
  puts "parasitics: $spef"
  foreach text $notes {
    puts "note: $text"
  }
}

# Drivers without parasitics are counted, leaving out those whose net has no
# load, like the unused carry outputs of full adders.
proc missing_parasitics {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    # The report escapes brackets in names from a DEF but not in names from
    # Verilog, so both forms are looked up.
    set pin ""
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
      if {$pin eq ""} {
        set pin [get_pins -quiet $pattern]
      }
      if {$pin eq ""} {
        set pin [get_ports -quiet $pattern]
      }
    }
    if {$pin eq ""} {
      error "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr missing
      if {$missing <= 5} {
        puts "no parasitics: $name"
      }
    }
  }
  if {$missing} {
    puts "$missing loaded drivers have no parasitics, so the figures below leave out their wires"
  }
  return $missing
}

proc read_parasitics {corners} {
  global platform
  set spef [setting SPEF_FILE]
  if {$spef eq ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "note: no SPEF given, parasitics estimated from placement"
    return 0
  }
  foreach corner $corners {
    read_spef -corner $corner [readable $spef]
  }
  parasitics_note $spef
  return [missing_parasitics]
}

# A clock tree is taken as built once the clock port drives only buffers and
# inverters, and the SDC then propagates the clocks.
proc clock_tree_built {port} {
  set loads {}
  foreach pin [get_fanout -from [get_ports $port] -flat -pin_levels 1] {
    if {![get_property $pin is_port]} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    error "clock port $port drives nothing"
  }
  foreach pin $loads {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return 0
    }
  }
  return 1
}

proc read_constraints {} {
  set ::clock_tree_built [clock_tree_built clk]
  puts "clocks: [expr {$::clock_tree_built ? {propagated through the built tree} : {ideal, the layout has no clock tree yet}}]"
  puts "mode: [setting SIGNOFF_MODE func]"
  read_sdc [readable [setting SDC_FILE]]
}

proc verdict {check figure limit pass} {
  puts "$check: $figure, limit $limit: [expr {$pass ? {PASS} : {FAIL}}]"
  exit [expr {$pass ? 0 : 1}]
}
