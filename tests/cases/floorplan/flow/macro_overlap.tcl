# The configuration RAM slides 20 um down into the coefficient RAM.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr { $y - 20000 }]
    $inst setPlacementStatus FIRM
  }
}
