# ------------------------------------------------------------------
# 11_timing_view.tcl  Slice Liberty view, one corner a session
# ------------------------------------------------------------------
source flow/common.tcl

set corner $::env(CORNER)
set source_odb build/sfc_slice/8_route.odb
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source_odb $::env(ABSTRACT_SOURCE)
}

read_db $source_odb
read_corner_liberty $corner
set_kit_rc

# A routed source is timed with its tree and extracted wires, a placed
# one with ideal clocks and estimates.
set routed [expr {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"}]
set ::clock_tree_built $routed

# The view is written without the driving cells of the constraints,
# which would add the clock port's driver to every arc.
read_constraints constraints/sfc_slice.func.sdc build/sfc_slice/view.$corner.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name sfc_slice_$corner build/sfc_slice/sfc_slice_$corner.lib
