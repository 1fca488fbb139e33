# The asynchronously asserted output of each reset synchronizer may reach only
# the pin gates of the handshake outputs, the first release flop and, on the
# register side, the request synchronizer, which takes an asynchronous input
# anyway. Any other endpoint would take an untimed reset edge into
# synchronous logic.
# The register side's own registers are the exception. Its request and its
# request to the core are masked from the assertion, so that no transfer
# starts or completes in the edges before the synchronous clear. A register
# that takes the edge at the wrong moment belongs to a transfer whose
# acknowledge the master never sees and repeats, or is cleared by that reset.

set platform $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)
set top $::env(DESIGN)

foreach group {SIMPLE AO OA INVBUF} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib*]
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $netlist
link_design $top

set allowed {
  u_core_reset_sync {op_ready res_valid u_core_reset_sync.release_q[0]}
  u_reg_reset_sync {reg_ack u_reg_reset_sync.release_q[0] u_reg_if.u_request_sync.first_q u_reg_if.u_register_side.}
}

proc endpoints_of {source} {
  set found {}
  set queue [list $source]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net == ""} {
      continue
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] == "output"} {
        lappend found [get_full_name $port]
      }
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} $master]} {
        lappend found $name
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        lappend queue $output
      }
    }
  }
  return $found
}

set failures 0
foreach {sync endpoints} $allowed {
  set source [get_pins -quiet "$sync.clear_q\\\[1\\\]*/QN"]
  if {[llength $source] != 1} {
    puts "FAIL $sync: no single clear_q\[1\] output found"
    incr failures
    continue
  }
  set reached 0
  foreach name [endpoints_of $source] {
    incr reached
    set known 0
    foreach endpoint $endpoints {
      if {[string first $endpoint $name] == 0} {
        set known 1
      }
    }
    if {!$known} {
      puts "FAIL $sync: the asynchronous output reaches $name"
      incr failures
    }
  }
  if {$reached == 0} {
    puts "FAIL $sync: the asynchronous output reaches nothing"
    incr failures
  }
  puts "$sync: $reached endpoints of the asynchronous output checked"
}

if {$failures > 0} {
  puts "reset fanout: FAIL ($failures)"
  exit 1
}
puts "reset fanout: PASS"
