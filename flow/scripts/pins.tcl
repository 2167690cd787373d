proc edge_pin_names { patterns } {
  set all {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend all [$bterm getName]
  }
  set names {}
  foreach pattern $patterns {
    set bits [lsort -dictionary [lsearch -all -inline -glob $all $pattern]]
    if { $bits == {} } {
      error "pin placement: no port matches $pattern"
    }
    lappend names {*}$bits
  }
  return $names
}

# Pins at even steps from $from to $to along one edge, each on the nearest free track.
proc spread_pins { names edge layer from to } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($to - $from) / $count }]
  set position [expr { $from + $step / 2.0 }]
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr { [$die yMax] / double($dbu) }]] }
      south { set location [list $position [expr { [$die yMin] / double($dbu) }]] }
      east { set location [list [expr { [$die xMax] / double($dbu) }] $position] }
      west { set location [list [expr { [$die xMin] / double($dbu) }] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

proc place_pin_at { name edge layer position } {
  spread_pins [list $name] $edge $layer $position $position
}

proc check_all_pins_placed { } {
  set open {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
      lappend open [$bterm getName]
    }
  }
  if { $open != {} } {
    error "pin placement: [llength $open] ports have no place, such as [lrange $open 0 4]"
  }
}
