# The M6 straps below the channel's middle and their vias are moved onto the north tile's phase, where the grid
# laid them before each tile took its own.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set shift [expr { round((fmod($pair_pitch, 5.4) - 5.4) * $dbu) }]
set middle [expr { round($channel_middle * $dbu) }]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      set layers {}
      if { [$sbox isVia] } {
        set via [expr { [$sbox getTechVia] != "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia] }]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$sbox getTechLayer] getName]
      }
      if { "M6" ni $layers || ([$sbox yMin] + [$sbox yMax]) / 2 > $middle } {
        continue
      }
      if { [$sbox isVia] } {
        lassign [$sbox getViaXY] x y
        odb::dbSBox_create $swire $via $x [expr { $y + $shift }] [$sbox getWireShapeType]
      } else {
        odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr { [$sbox yMin] + $shift }] \
          [$sbox xMax] [expr { [$sbox yMax] + $shift }] [$sbox getWireShapeType]
      }
      odb::dbSBox_destroy $sbox
    }
  }
}
