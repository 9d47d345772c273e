# ------------------------------------------------------------------
# 9_route.tcl  ECO revision's last setup repair at SS alone, on routed wires
# ------------------------------------------------------------------
# The round before this one times its own new buffers on global
# routes. In run E8a, which ended there, flat timing on the extracted
# routed wires read -78.7 ps at SS on a hub-to-link path through a
# slew buffer of that round that drives 43.5 fF. This round times that
# round's cells on their routed wires, slews first and then setup.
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
set fix_source      9_setup
set fix_spef        9_setup.spef
set fix_stage       9_route
set fix_def         9_route.def
set fix_netlist     9_route.v
set fix_corners     slow
source flow/top/fix.tcl
