# FABRIC CLOCK DELAY
# Shift mode drives clk_fab and clk_dsp from the one test clock, and the
# sign-off timer checks hold at every crossing flop's data pin there (the scan
# flop's hold arc without a condition). clk_fab's own tree is some 290 ps
# shorter than clk_dsp's, which took six to eight hold buffers on each bit of
# the AHB request. A chain of buffers at the root of clk_fab's tree clocks its
# registers about as late as clk_dsp's instead. The AHB budgets count from
# clk_fab's mean arrival, so they move with it.
set block [ord::get_db_block]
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

set box [[lindex [$port getBPins] 0] getBBox]
set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
set y [expr { [$box yMin] - 4 * [$block getDbUnitsPerMicron] }]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set stages 14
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
  $buffer setLocation $x [expr { $y - $stage * 270 }]
  $buffer setPlacementStatus PLACED
  set net $output
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
puts "fabric delay: $stages stages of [$master getName] ahead of [llength $loads] loads"

source [file join [file dirname [info script]] .. scripts spares_cts.tcl]
