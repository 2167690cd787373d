# One flop loses its VDD connection, as after an edit without global_connect.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    break
  }
}
