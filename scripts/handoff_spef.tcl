# EXTRACTION
# The routed DEF is read with the kit's LEFs, and its parasitics are extracted
# with the kit's rules and via resistances, as sign-off extracts them. The
# technology LEF gives the vias no resistance, so each cut layer gets its own.
foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
read_def $::env(SPEF_DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
foreach {layer ohms} $::env(SPEF_VIA_OHMS) {
  set cut [$tech findLayer $layer]
  if { $cut eq "NULL" || [$cut getType] ne "CUT" } {
    error "spef: $layer is no cut layer"
  }
  $cut setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(SPEF_OUT)

# NETS WITHOUT WIRES
# The extraction leaves out a net that has no wire, such as an unread input,
# and a timer then calls it unannotated, so it is written with no capacitance.
set spef [open $::env(SPEF_OUT) a]
set added 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [$net getWire] ne "NULL" } {
    continue
  }
  set connections {}
  foreach bterm [$net getBTerms] {
    lappend connections "*P [$bterm getName] [expr { [$bterm getIoType] eq "OUTPUT" ? "O" : "I" }]"
  }
  foreach iterm [$net getITerms] {
    set direction [expr { [[$iterm getMTerm] getIoType] eq "OUTPUT" ? "O" : "I" }]
    lappend connections "*I [[$iterm getInst] getName]:[[$iterm getMTerm] getName] $direction"
  }
  if { ![llength $connections] } {
    continue
  }
  puts $spef "\n*D_NET [$net getName] 0\n*CONN\n[join $connections \n]\n*END"
  incr added
}
close $spef
puts "spef: [$block getName] extracted to $::env(SPEF_OUT), $added nets without wires"
