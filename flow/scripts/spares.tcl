# SPARE CELLS
# The clusters of SPARE_PLAN are added after the scan swap, taps and grid, and
# placed FIXED (FIRM in the database) on free sites nearest their planned
# points before global placement. Gate inputs are tied, outputs stay open. The flops are scan flops
# on their cluster's clock net, so the stitch puts them in the chains and the
# tree is built with them; they become do-not-touch after the tree, since the
# tree builder cannot reconnect a do-not-touch sink.
set block [ord::get_db_block]
set db [ord::get_db]
set plan_file $::env(SPARE_PLAN)
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  error "spares: no net scan_en"
}

set kinds [dict create]
set clusters {}
set handle [open $plan_file]
while { [gets $handle line] >= 0 } {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cells { dict set kinds [lindex $words 1] [lrange $words 2 end] }
    cluster { lappend clusters [lrange $words 1 end] }
    default { error "spares: cannot read '$line' in $plan_file" }
  }
}
close $handle
if { [dict size $kinds] == 0 } {
  error "spares: $plan_file names no cells"
}
dict for {kind masters} $kinds {
  foreach name $masters {
    if { [$db findMaster $name] == "NULL" } {
      error "spares: no master $name"
    }
  }
}

# FREE SITES
# Each row keeps a sorted list of taken spans, from every placed instance and
# hard blockage that overlaps it.
set dbu [$block getDefUnits]
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
}
set ::spare_taken [dict create]
set ::spare_row_ys [lsort -integer -unique [lmap row $::spare_rows { lindex $row 0 }]]
set ::spare_row_height [expr { [lindex $::spare_rows 0 5] - [lindex $::spare_rows 0 0] }]
proc take { row_y x_min x_max } {
  dict lappend ::spare_taken $row_y [list $x_min $x_max]
}

# Marks a box as taken in every row that it overlaps.
proc take_box { box } {
  set index [lsearch -integer -sorted -bisect $::spare_row_ys [expr { [$box yMin] - $::spare_row_height }]]
  foreach y [lrange $::spare_row_ys [expr { max($index, 0) }] end] {
    if { $y >= [$box yMax] } {
      break
    }
    if { $y + $::spare_row_height > [$box yMin] } {
      take $y [$box xMin] [$box xMax]
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    take_box [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    take_box [$blockage getBBox]
  }
}

# The free site nearest x in a row for a cell of the given width, or {}.
proc free_site { row x width } {
  lassign $row y x_low x_high site orient y_top
  set spans [lsort -integer -index 0 [expr { [dict exists $::spare_taken $y] ? [dict get $::spare_taken $y] : {} }]]
  set gaps {}
  set start $x_low
  foreach span $spans {
    lassign $span from to
    if { $to <= $x_low || $from >= $x_high } {
      continue
    }
    if { $from > $start } {
      lappend gaps [list $start $from]
    }
    set start [expr { max($start, $to) }]
  }
  if { $start < $x_high } {
    lappend gaps [list $start $x_high]
  }
  set best {}
  foreach gap $gaps {
    lassign $gap from to
    set first [expr { $x_low + (($from - $x_low + $site - 1) / $site) * $site }]
    set last [expr { $x_low + (($to - $width - $x_low) / $site) * $site }]
    if { $last < $first } {
      continue
    }
    set want [expr { $x_low + (($x - $width / 2 - $x_low) / $site) * $site }]
    set at [expr { min(max($want, $first), $last) }]
    if { $best == {} || abs($at - $want) < abs([lindex $best 0] - $want) } {
      set best [list $at]
    }
  }
  return $best
}

proc place_near { inst x y } {
  set width [[$inst getMaster] getWidth]
  set best {}
  set near {}
  foreach row $::spare_rows {
    lappend near [list [expr { abs([lindex $row 0] - $y) }] $row]
  }
  foreach entry [lsort -integer -index 0 $near] {
    lassign $entry distance_y row
    if { $best != {} && $distance_y >= [lindex $best 0] } {
      break
    }
    set site [free_site $row $x $width]
    if { $site == {} } {
      continue
    }
    set cost [expr { $distance_y + abs([lindex $site 0] + $width / 2 - $x) }]
    if { $best == {} || $cost < [lindex $best 0] } {
      set best [list $cost [lindex $site 0] $row]
    }
  }
  if { $best == {} } {
    error "spares: no free site for [$inst getName]"
  }
  lassign $best cost at row
  $inst setOrient [lindex $row 4]
  $inst setLocation $at [lindex $row 0]
  $inst setPlacementStatus FIRM
  take [lindex $row 0] $at [expr { $at + $width }]
}

proc pin_of { inst names } {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  error "spares: [$inst getName] has none of $names"
}

# CLUSTERS
set added 0
foreach cluster $clusters {
  lassign $cluster name x_um y_um clock label kind
  if { ![dict exists $kinds $kind] } {
    error "spares: cluster $name is of kind $kind, which the plan does not list"
  }
  set x [expr { round($x_um * $dbu) }]
  set y [expr { round($y_um * $dbu) }]
  set clock_net [$block findNet $clock]
  if { $clock_net == "NULL" } {
    error "spares: cluster $name: no clock net $clock"
  }
  set prefix spare_$name
  set one [odb::dbNet_create $block ${prefix}_one]
  set zero [odb::dbNet_create $block ${prefix}_zero]
  set flops 0
  set index 0
  foreach master_name [dict get $kinds $kind] {
    set master [$db findMaster $master_name]
    regexp {^([A-Z]+[0-9]*)} $master_name -> kind
    switch -glob -- $kind {
      SDFH { set inst_name ${prefix}_flop[incr flops] }
      default { set inst_name ${prefix}_[string tolower $kind]_[incr index] }
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    place_near $inst $x $y
    switch -glob -- $kind {
      TIEHI { [pin_of $inst H] connect $one }
      TIELO { [pin_of $inst L] connect $zero }
      SDFH {
        [pin_of $inst D] connect $zero
        [pin_of $inst SE] connect $scan_enable
        [pin_of $inst CLK] connect $clock_net
      }
      default {
        # AND-like inputs high, OR-like and single inputs low
        set level [expr { [string match {NAND*} $kind] || [string match {AOI*} $kind] ? $one : $zero }]
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect $level
          }
        }
      }
    }
    if { $kind != "SDFH" } {
      $inst setDoNotTouch 1
    }
    incr added
  }
  $one setDoNotTouch 1
  $zero setDoNotTouch 1
}
global_connect
puts "spares: [llength $clusters] clusters, $added cells from $plan_file"
