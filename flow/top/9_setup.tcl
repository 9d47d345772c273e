# ------------------------------------------------------------------
# 9_setup.tcl  ECO revision's setup repair at SS alone, on routed wires
# ------------------------------------------------------------------
# The ECO's transition and hold repair buffers the hub's long wires on
# global routes. In run E7, whose revision ended there, setup at SS then
# read -117 ps at sign-off on the hub's wires into slice 3's link. This
# round times the ECO's cells on their routed wires, at the slow corner
# alone, against the revision's constraints, and only adds buffers or
# sizes cells up, as the base's last round does. Slews are repaired
# first, so that the setup repair times the new slew buffers.
source flow/settings/eco.tcl
source flow/top/eco_route.tcl
set fix_dir         build/lovcen_sfc_eco
set fix_slice_dir   build/sfc_slice_eco
set fix_sdc         {constraints/lovcen_sfc.func.sdc constraints/lovcen_sfc_eco.func.sdc}
set fix_slew_margin $eco_slew_margin
set fix_cap_margin  $eco_cap_margin
set fix_slew_first  1
set fix_vt_first    1
set fix_route_calls $eco_route_calls
set fix_route_seconds $eco_route_seconds
set fix_route_again_seconds $eco_route_again_seconds
set fix_keepout_boxes $eco_keepout_boxes
set fix_source      9_eco
set fix_spef        9_eco.spef
set fix_stage       9_setup
set fix_def         9_setup.def
set fix_netlist     9_setup.v
set fix_corners     slow
source flow/top/fix.tcl
