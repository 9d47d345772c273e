# ------------------------------------------------------------------
# 10_abstract.tcl  Slice abstract LEF for the top
# ------------------------------------------------------------------
source flow/common.tcl

set source_odb build/sfc_slice/8_route.odb
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source_odb $::env(ABSTRACT_SOURCE)
}
read_db $source_odb

# Every layer that the slice uses is closed over the whole outline, so
# the abstract does not change with the placement inside.
write_abstract_lef -bloat_occupied_layers build/sfc_slice/sfc_slice.lef
