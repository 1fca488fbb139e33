source [file dirname [info script]]/load.tcl

read_cells
define_corners slow
read_timing_libraries slow
set block [read_layout]
set netlist [setting NETLIST_OUT]
set spef [setting SPEF_OUT]
file mkdir [file dirname $netlist] [file dirname $spef]

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist

# extracted where the layout is routed, estimated from placement otherwise
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set draft $spef.draft
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [readable $platform/rcx_patterns.rules]
  write_spef $draft
  set note "extracted from [file tail [setting DEF_FILE]] in place of the final SPEF"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $draft
  set note "estimated from the placement in [file tail [setting DEF_FILE]], not extracted"
}

# The note goes below the first line of the SPEF, where every check that
# reads the file shows it.
set input [open $draft]
set output [open $spef w]
puts $output [gets $input]
puts $output "// parasitics $note"
fcopy $input $output
close $input
close $output
file delete $draft
puts "wrote $netlist and $spef, parasitics $note"
