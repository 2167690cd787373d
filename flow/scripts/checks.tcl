proc report_check { name faults } {
  if { $faults == {} } {
    puts "check $name: pass"
    return 0
  }
  puts "check $name: FAIL, [llength $faults] faults"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  return 1
}

# Every object query of the SDC is run again; one that finds nothing is a
# fault, unless it derives objects from others (-of_objects).
proc check_constraint_matches { sdc } {
  if { ![file readable $sdc] } {
    return [report_check constraints [list "cannot read $sdc"]]
  }
  set ::constraint_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  foreach query $queries {
    rename ::$query ::constraint_check_$query
    proc ::$query { args } [string map [list QUERY $query] {
      set found [::constraint_check_QUERY {*}$args]
      if { $found == {} && [lsearch -exact $args -of_objects] < 0 } {
        lappend ::constraint_misses "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch { source $sdc } message]
  foreach query $queries {
    rename ::$query {}
    rename ::constraint_check_$query ::$query
  }
  set faults $::constraint_misses
  if { $status } {
    lappend faults "reading $sdc stopped: $message"
  }
  return [report_check constraints $faults]
}

# Before the chains are stitched, scan inputs that are still open are left out.
proc check_unconstrained_endpoints { open_scan_inputs } {
  set block [ord::get_db_block]
  set report [file join $::env(REPORTS_DIR) unconstrained_endpoints.txt]
  check_setup -verbose -unconstrained_endpoints > $report
  set handle [open $report]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set faults {}
  set headers {}
  set open 0
  foreach line $lines {
    set line [string trim $line]
    if { $line == "" } {
      continue
    }
    # A pin name has no blank; other lines are the report's own words.
    if { [string first " " $line] >= 0 } {
      lappend headers $line
      continue
    }
    if { $open_scan_inputs && [regexp {^(.*)/SI$} $line -> name] } {
      set inst [$block findInst [string map {\\/ /} $name]]
      if { $inst != "NULL" && [[$inst findITerm SI] getNet] == "NULL" } {
        incr open
        continue
      }
    }
    lappend faults $line
  }
  if { $open } {
    puts "check endpoints: $open scan inputs wait for the chains"
  }
  if { $faults == {} && !$open && $headers != {} } {
    set faults $headers
  }
  return [report_check endpoints $faults]
}

# Placed and fixed inside the core, on the grid, on no other macro and on no row.
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      lappend faults "$name is off the manufacturing grid"
    }
    if { ([$box xMin] - [$core xMin]) % $site_width } {
      lappend faults "$name is off the site grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
        lappend faults "$name overlaps $other_name"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
           [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax] } {
        lappend faults "$name covers row [$row getName]"
        break
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [report_check macros $faults]
}

# Every supply pin on a supply net, and every supply net a connected grid. Cells
# that are not legalized yet are left to the first: the grid check then takes
# only fixed cells (taps and macros).
proc check_supplies { placed } {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif { [$net getSigType] != $type } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  set supplies 0
  foreach net [$block getNets] {
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      incr supplies
      set options [expr { $placed ? {} : {-floorplanning} }]
      if { [catch { check_power_grid -net [$net getName] {*}$options -error_file \
          [file join $::env(REPORTS_DIR) grid_[$net getName].rpt] } message] } {
        lappend faults "grid of [$net getName]: $message"
      }
    }
  }
  if { $supplies < 2 } {
    lappend faults "$supplies supply nets"
  }
  return [report_check supplies $faults]
}

proc run_stage_checks { stage open_scan_inputs placed } {
  set failed 0
  incr failed [check_constraint_matches $::env(FLOW_SDC)]
  incr failed [check_unconstrained_endpoints $open_scan_inputs]
  incr failed [check_macros]
  incr failed [check_supplies $placed]
  if { $failed } {
    error "$failed checks failed after $stage"
  }
}
