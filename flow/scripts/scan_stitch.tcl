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

# CLOCK DOMAINS
# The scan ports are timed against SCAN_CLOCK, so every chain starts and ends
# on a flop of that clock. Without it every flop counts as one domain.
set ::scan_home [dict create]
if { [info exists ::env(SCAN_CLOCK)] } {
  foreach inst [all_registers -clock $::env(SCAN_CLOCK)] {
    dict set ::scan_home [[sta::sta_to_db_inst $inst] getName] 1
  }
}
proc home_flop { inst } {
  return [expr { [dict size $::scan_home] == 0 || [dict exists $::scan_home [$inst getName]] }]
}

# SYNCHRONIZER PAIRS
# A first stage may feed its own second stage and nothing else, so the second
# stage takes its place in the chain right behind it, and the chain passes
# from one to the other on the same net. The stages may be joined through an
# inverter, since the scan flops have QN alone.
proc stage_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [regexp {^(INV|BUF)} [[$load getMaster] getName]] && [$iterm isInputSignal] } {
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend loads {*}[[$output getNet] getITerms]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set second_stage [dict create]
set is_second {}
foreach inst [$block getInsts] {
  if { ![string match *sync_stage_0* [$inst getName]] || ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [stage_loads $net] {
    set load [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "D" && [string match *sync_stage_1* [$load getName]] \
      && [regexp {^SDF[HL]x} [[$load getMaster] getName]] } {
      if { [[$inst findITerm CLK] getNet] != [[$load findITerm CLK] getNet] } {
        error "scan: [$inst getName] and [$load getName] have different clocks"
      }
      dict set second_stage [$inst getName] $load
      dict set is_second [$load getName] 1
    }
  }
}
puts "scan: [dict size $second_stage] synchronizer pairs kept together"

# CHAINS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $is_second [$inst getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [expr { [llength $flops] + [dict size $second_stage] }]
if { $count == 0 } {
  error "scan: no scan flops to stitch"
}
set length [expr { ([llength $flops] + $chains - 1) / $chains }]
if { $length + [dict size $second_stage] > $max_length } {
  error "scan: $count flops may need chains of [expr { $length + [dict size $second_stage] }], over $max_length"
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
  # on the launching clock holds the bit for half a cycle. A synchronizer pair
  # moves as one unit.
  set groups [dict create]
  foreach inst $order {
    set clock [[$inst findITerm CLK] getNet]
    set clock_name [expr { $clock == "NULL" ? "" : [$clock getName] }]
    set rising [expr { [string match SDFL* [[$inst getMaster] getName]] ? 1 : 2 }]
    set unit [list $inst]
    if { [dict exists $second_stage [$inst getName]] } {
      lappend unit [dict get $second_stage [$inst getName]]
    }
    dict lappend groups $clock_name [list $rising $unit]
  }
  set home_units {}
  set other_units {}
  dict for {clock_name members} $groups {
    foreach member [lsort -integer -index 0 $members] {
      if { [home_flop [lindex $member 1 0]] } {
        lappend home_units $member
      } else {
        lappend other_units $member
      }
    }
  }

  # Home flops lead, and where other domains follow them, the last rising
  # home flop closes the chain behind them.
  if { $home_units == {} } {
    error "scan: chain $chain holds no flop of $::env(SCAN_CLOCK)"
  }
  set tail {}
  if { $other_units != {} } {
    set last [lindex $home_units end]
    if { [llength $home_units] < 2 || [lindex $last 0] != 2 } {
      error "scan: chain $chain has no rising $::env(SCAN_CLOCK) flop to end on"
    }
    set tail [list $last]
    set home_units [lrange $home_units 0 end-1]
  }
  set order {}
  foreach member [concat $home_units $other_units $tail] {
    lappend order {*}[lindex $member 1]
  }

  # A synchronizer's first stage never ends a chain: its output would reach a
  # port beside the second stage.
  if { [string match *sync_stage_0* [[lindex $order end] getName]] } {
    error "scan: chain $chain ends on [[lindex $order end] getName]"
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
# The enables are split by location into compact groups of at most
# SCAN_ENABLE_FANOUT, each under a buffer at its centre. The buffers are
# grouped the same way, four to a trunk buffer, until one buffer is left on
# the port. The buffers are kept from the placer's buffer removal, which would
# hang every enable on the port again. Their nets stay free, so that repair
# can still buffer a long trunk wire.
proc buffer_loads { name master_name loads } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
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
  lappend ::scan_enable_tree $buffer
  return $buffer
}

# Halves a list of {x y load} across its longer side until no part holds more
# than size loads.
proc split_by_location { items size } {
  set count [llength $items]
  if { $count <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $items]
  set parts [expr { ($count + $size - 1) / $size }]
  set first [expr { ($count * ($parts / 2) + $parts / 2) / $parts }]
  return [concat [split_by_location [lrange $sorted 0 $first-1] $size] \
    [split_by_location [lrange $sorted $first end] $size]]
}

set ::scan_enable_tree {}
set loads {}
foreach order $columns {
  foreach inst $order {
    lassign [$inst getLocation] x y
    lappend loads [list $x $y [$inst findITerm SE]]
  }
}
set level leaf
set master $::env(SCAN_ENABLE_BUFFER)
set fanout $::env(SCAN_ENABLE_FANOUT)
set depth 0
while { $depth == 0 || [llength $loads] > 1 } {
  set buffers {}
  set index 0
  foreach group [split_by_location $loads $fanout] {
    set buffer [buffer_loads scan_enable_${level}_$index $master [lmap item $group { lindex $item 2 }]]
    lassign [$buffer getLocation] x y
    lappend buffers [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan: enable tree level $depth has $index buffers of $master"
  set loads $buffers
  incr depth
  set level trunk_$depth
  set master $::env(SCAN_ENABLE_TRUNK_BUFFER)
  set fanout 4
}
# SCAN MODE TREE
# scan_mode reaches the test enables of the slice clock gates and the bypass
# of every reset synchronizer across the die. Both modes hold it by case
# analysis, so repair takes its nets for constants and never buffers them,
# while sign-off still holds their slew to the library's limit. It gets the
# same kind of tree as the enables, SCAN_MODE_FANOUT loads to a buffer.
if { [info exists ::env(SCAN_MODE_FANOUT)] } {
  set port [$block findBTerm scan_mode]
  if { $port == "NULL" } {
    error "scan: SCAN_MODE_FANOUT is set, but the design has no scan_mode port"
  }
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  set level leaf
  set master $::env(SCAN_ENABLE_BUFFER)
  set fanout $::env(SCAN_MODE_FANOUT)
  set depth 0
  while { $depth == 0 || [llength $loads] > 1 } {
    set buffers {}
    set index 0
    foreach group [split_by_location $loads $fanout] {
      set buffer [buffer_loads scan_mode_${level}_$index $master [lmap item $group { lindex $item 2 }]]
      lassign [$buffer getLocation] x y
      lappend buffers [list $x $y [$buffer findITerm A]]
      incr index
    }
    puts "scan: mode tree level $depth has $index buffers of $master"
    set loads $buffers
    incr depth
    set level trunk_$depth
    set master $::env(SCAN_ENABLE_TRUNK_BUFFER)
  }
}

foreach buffer $::scan_enable_tree {
  $buffer setDoNotTouch 1
}
global_connect
