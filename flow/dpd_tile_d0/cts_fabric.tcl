# FABRIC CLOCK DELAY
# As in C0, a chain of buffers at the root of clk_fab's tree clocks its
# registers about as late as clk_dsp's, so that shift mode's crossings into the
# AHB request need no hold buffers. The chain stands in one row of the north
# strip, found by query between the slices' north edge and the core's top, and
# runs east from below the pin; C0 stacked it downwards at fixed offsets, which
# a thinner strip would push into a slice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk_fab]
set root [$port getNet]
set loads {}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
if { $loads == {} } {
  error "fabric delay: clk_fab drives nothing"
}

# STRIP ROWS
set strip_bottom 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "dpd_slice" } {
    set strip_bottom [expr { max($strip_bottom, [[$inst getBBox] yMax]) }]
  }
}
if { $strip_bottom == 0 } {
  error "fabric delay: no slice found below the north strip"
}
set core_top [[$block getCoreArea] yMax]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $strip_bottom && [$box yMax] <= $core_top } {
    lappend strip_rows $row
  }
}
if { $strip_rows == {} } {
  error "fabric delay: the north strip holds no row"
}

# The row nearest four microns below the pin, as in C0.
set pin_box [[lindex [$port getBPins] 0] getBBox]
set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set aim [expr { [$pin_box yMin] - 4 * $dbu }]
set row [lindex $strip_rows 0]
foreach candidate $strip_rows {
  if { abs([[$candidate getBBox] yMin] - $aim) < abs([[$row getBBox] yMin] - $aim) } {
    set row $candidate
  }
}
set y [[$row getBBox] yMin]

set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set site [[$row getSite] getWidth]
set step [expr { int(ceil(double([$master getWidth]) / $site)) * $site }]
set x [expr { [[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site }]
set stages 14
if { $x + $stages * $step > [[$row getBBox] xMax] } {
  error "fabric delay: row at [expr { $y / double($dbu) }] um has no room for $stages buffers east of the pin"
}
set net $root
for { set stage 0 } { $stage < $stages } { incr stage } {
  set buffer [odb::dbInst_create $block $master clkbuf_fabric_delay_$stage]
  set output [odb::dbNet_create $block clknet_fabric_delay_$stage]
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
  $buffer setOrient [$row getOrient]
  $buffer setLocation [expr { $x + $stage * $step }] $y
  $buffer setPlacementStatus PLACED
  set net $output
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
puts "fabric delay: $stages stages of [$master getName] in the row at [expr { $y / double($dbu) }] um, ahead of [llength $loads] loads"

source [file join [file dirname [info script]] .. scripts spares_cts.tcl]
