# ------------------------------------------------------------------
# slice_slvt_cells.tcl  Every slice logic cell swapped to SLVT
# ------------------------------------------------------------------
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER" ||
      [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$master getName]
  if {![regsub {_(R|L)$} $name _SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "cells swapped to SLVT: $swapped"
