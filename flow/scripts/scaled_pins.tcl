# SCALED PINS
# A level with an outline of another size keeps the pin map of its reference
# view: each signal pin goes to the same side and layer, at its reference
# position along that side scaled by the ratio of the edge lengths, and onto
# the nearest free track. Pins of different buses then keep their order along
# each side, which spreading every bus over its own span would not.
source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]

set table [open $::env(PIN_REFERENCE)]
set reference_width 0
set placed 0
foreach line [split [read $table] \n] {
  set words [regexp -all -inline {\S+} $line]
  if { [lindex $words 0] == "MACRO" } {
    lassign [lrange $words 3 4] reference_width reference_height
    continue
  }
  if { [lindex $words 0] != "PIN" || [lindex $words 3] != "SIGNAL" } {
    continue
  }
  if { $reference_width == 0 } {
    error "scaled pins: $::env(PIN_REFERENCE) gives no size before its pins"
  }
  lassign $words - name - - layer x0 y0 x1 y1
  if { [$block findBTerm $name] == "NULL" } {
    error "scaled pins: the reference pin $name is not a port of [$block getName]"
  }
  set x [expr { ($x0 + $x1) / 2.0 }]
  set y [expr { ($y0 + $y1) / 2.0 }]
  if { $y1 >= $reference_height } {
    set location [list [expr { $x * $width / $reference_width }] $height]
  } elseif { $y0 <= 0 } {
    set location [list [expr { $x * $width / $reference_width }] 0]
  } elseif { $x1 >= $reference_width } {
    set location [list $width [expr { $y * $height / $reference_height }]]
  } elseif { $x0 <= 0 } {
    set location [list 0 [expr { $y * $height / $reference_height }]]
  } else {
    error "scaled pins: the reference pin $name touches no edge"
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  incr placed
}
close $table

if { $placed == 0 } {
  error "scaled pins: no signal pin in $::env(PIN_REFERENCE)"
}
check_all_pins_placed
puts "scaled pins: $placed pins of $::env(PIN_REFERENCE) at [format %.4f [expr { $width / $reference_width }]] and [format %.4f [expr { $height / $reference_height }]] of their places"
