# ------------------------------------------------------------------
# 7_timing_view.tcl  Slice Liberty view, one corner a session
# ------------------------------------------------------------------
source flow/common.tcl

set corner $::env(CORNER)
set source_odb build/sfc_slice/5_gpl.odb
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source_odb $::env(ABSTRACT_SOURCE)
}

read_db $source_odb
read_corner_liberty $corner
set_kit_rc

# The view is written without the driving cells of the constraints,
# which would add the clock port's driver to every arc.
read_constraints constraints/sfc_slice.func.sdc build/sfc_slice/view.$corner.sdc
estimate_parasitics -placement

write_timing_model -library_name sfc_slice_$corner build/sfc_slice/sfc_slice_$corner.lib
