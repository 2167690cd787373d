# CLOCK WIRES
# The tree is routed on M4 and M5, so it is sized with M5's values.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# Every memory clock pin stands behind a clock gate of its own, which the tree
# builder balances as a branch against the registers that launch into the
# memory. A pin without a gate would get a tree of its own, clocked apart from
# the registers, so it is taken off here and put back on the register tree
# once the tree is built, as in the revisions without memory gates.
set ::memory_clock_pins {}
set gated_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fake* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin == {} || ![sta::is_clock $pin] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      incr gated_pins
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "memory clock pins behind a gate: $gated_pins"
puts "memory clock pins taken off the tree: [llength $::memory_clock_pins]"
source [file join [file dirname [info script]] clock_report.tcl]
