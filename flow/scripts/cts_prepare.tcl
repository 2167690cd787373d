# CLOCK WIRES
# The platform estimates clock wires at the resistance of the lower layers.
# The tree is routed on M4 and M5, so it is sized with M5's values.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked apart
# from the registers. Their clock pins are taken off here and put back on the
# register tree after it is built.
set ::memory_clock_pins {}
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
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "memory clock pins taken off the tree: [llength $::memory_clock_pins]"
