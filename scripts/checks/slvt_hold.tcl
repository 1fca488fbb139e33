source [file dirname [info script]]/load.tcl

# SLVT cells stay out of buffers and off paths whose hold slack at FF is
# small, where their speed would call for more hold repair.
set guard [setting SLVT_HOLD_GUARD_PS 15]
if {![string is double -strict $guard]} {
  error "SLVT_HOLD_GUARD_PS is not a number: $guard"
}

read_cells
define_corners fast
read_timing_libraries fast
read_layout
set missing [read_parasitics fast]
read_constraints

set buffers 0
set close 0
set total 0
set worst ""
foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set master [get_property $cell ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  incr total
  if {[regexp {^(BUF|HB)} $master]} {
    incr buffers
    puts "buffer: [get_full_name $cell] $master"
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $guard} {
      incr close
      if {$close <= 10} {
        puts [format "hold slack %.1f ps at FF: %s %s" $slack [get_full_name $pin] $master]
      }
    }
  }
}
puts "SLVT cells $total, buffers among them $buffers, outputs with FF hold slack under $guard ps $close, least hold slack [expr {$worst eq {} ? {none} : [format %.1f $worst]}] ps"
verdict "slvt_hold [setting DESIGN]" "$buffers SLVT buffers, $close SLVT outputs under $guard ps of FF hold slack" \
  "0 and 0" [expr {$buffers == 0 && $close == 0}]
