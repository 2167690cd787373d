# The vias between M5, M6 and M7 on the lowest VSS strap beside the south tile are taken out, which leaves that
# strap's segments east and west of the tile joined to nothing.
set block [ord::get_db_block]
set south [[$block findInst u_south] getBBox]
set lowest {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if { ![$sbox isVia] && [[$sbox getTechLayer] getName] == "M6" && [$sbox yMin] >= [$south yMin]
         && ($lowest == {} || [$sbox yMin] < $lowest) } {
      set lowest [$sbox yMin]
      set centre [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
    }
  }
}
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if { [$sbox isVia] && [lindex [$sbox getViaXY] 1] == $centre } {
      set via [expr { [$sbox getTechVia] != "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia] }]
      if { "M6" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] } {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
