# ------------------------------------------------------------------
# top_strap_pins.tcl  Whole M9 supply straps made top pins
# ------------------------------------------------------------------
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus PLACED
    }
  }
}
