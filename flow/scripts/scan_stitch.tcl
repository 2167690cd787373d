set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)

# FIRST PLACEMENT
# The pins are fixed, so the flow skips its own placement here. A rough one,
# stopped at a high overflow, is enough to order the chains.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density [place_density_with_lb_addon] -overflow 0.3
}

# CHAINS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if { $count == 0 } {
  error "scan: no scan flops to stitch"
}
set length [expr { ($count + $chains - 1) / $chains }]
if { $length > $max_length } {
  error "scan: $count flops need chains of $length, over $max_length"
}

# Each chain takes a column of flops, runs north along its west half and back
# south along its east half, so that both ends lie at the south edge.
set columns {}
set sorted [lsort -integer -index 0 $flops]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set column [lrange $sorted [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]
  set half [expr { ([llength $column] + 1) / 2 }]
  set up [lsort -integer -index 1 [lrange $column 0 [expr { $half - 1 }]]]
  set down [lsort -integer -decreasing -index 1 [lrange $column $half end]]
  set order {}
  foreach flop [concat $up $down] {
    lappend order [lindex $flop 2]
  }

  # Flops of one clock net stay together, falling-edge ones first, so that no
  # bit is shifted twice in one cycle. Where the clock changes, a lockup latch
  # on the launching clock holds the bit for half a cycle.
  set groups [dict create]
  foreach inst $order {
    set clock [[$inst findITerm CLK] getNet]
    set clock_name [expr { $clock == "NULL" ? "" : [$clock getName] }]
    set rising [expr { [string match SDFL* [[$inst getMaster] getName]] ? 1 : 2 }]
    dict lappend groups $clock_name [list $rising $inst]
  }
  set order {}
  dict for {clock_name members} $groups {
    foreach member [lsort -integer -index 0 $members] {
      lappend order [lindex $member 1]
    }
  }

  # A synchronizer's first stage never ends a chain: its output would reach a
  # port beside the second stage. The last other flop takes its place.
  set last [llength $order]
  while { $last > 0 && [string match *sync_stage_0* [[lindex $order $last-1] getName]] } {
    incr last -1
  }
  if { $last == 0 } {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  if { $last < [llength $order] } {
    set flop [lindex $order $last-1]
    set order [lreplace $order $last-1 $last-1]
    lappend order $flop
  }
  lappend columns $order
}

# STITCHING
set db [ord::get_db]
set lockups 0
set chain 0
foreach order $columns {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan: no port pair for chain $chain"
  }
  set net [$scan_in getNet]
  set clock "NULL"
  foreach inst $order {
    set next_clock [[$inst findITerm CLK] getNet]
    if { $clock != "NULL" && $next_clock != $clock } {
      set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_LATCH)] \
        scan_lockup_latch_${chain}_[incr lockups]]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $clock
      set net [odb::dbNet_create $block scan_lockup_${chain}_$lockups]
      [$latch findITerm Q] connect $net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
    }
    set clock $next_clock
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $output connect $net
    }
  }

  # The port was tied low in the netlist; the tie cell goes with its net.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if { $old_net != "NULL" } {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $net
  puts "scan: chain $chain has [llength $order] flops, $lockups lockup latches so far"
  incr chain
}

# SCAN ENABLE TREE
# Leaves of at most 32 enables, consecutive in a chain, under one buffer each;
# then one buffer a chain over its leaves. The tree is kept from the placer's
# buffer removal, which would hang every enable on the port again.
proc buffer_loads { name loads } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
  set source [[lindex $loads 0] getNet]
  # Instances and nets get different names: the extractor and the netlist readers take a net that
  # shares its name with an instance for that instance.
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      [$buffer findITerm [$mterm getName]] connect $source
    } else {
      set output [$buffer findITerm [$mterm getName]]
    }
  }
  $output connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]
  $buffer setPlacementStatus PLACED
  lappend ::scan_enable_tree $buffer $net
  return $buffer
}

set ::scan_enable_tree {}
set leaf_size 32
set chain 0
foreach order $columns {
  set leaves {}
  set leaf 0
  for { set first 0 } { $first < [llength $order] } { incr first $leaf_size } {
    set loads {}
    foreach inst [lrange $order $first [expr { $first + $leaf_size - 1 }]] {
      lappend loads [$inst findITerm SE]
    }
    lappend leaves [[buffer_loads scan_enable_leaf_${chain}_$leaf $loads] findITerm A]
    incr leaf
  }
  buffer_loads scan_enable_chain_$chain $leaves
  incr chain
}
foreach object $::scan_enable_tree {
  $object setDoNotTouch 1
}
global_connect
