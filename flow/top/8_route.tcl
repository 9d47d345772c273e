# ------------------------------------------------------------------
# 8_route.tcl  Last top setup repair at SS alone, on routed wires
# ------------------------------------------------------------------
# The round before this one times its own new buffers on global
# routes. In run T24, 229 of them read +23.6 ps there and the routed
# top missed by 11.1 ps on one path through them at sign-off. This
# round times that round's cells on their routed wires.
set fix_source  8_setup
set fix_spef    8_setup.spef
set fix_stage   8_route
set fix_def     final.def
set fix_netlist final.v
set fix_corners slow

# Slews are repaired first, so that the setup repair times their
# buffers. Repaired after setup, they took run T29's rounds from
# +15.2 ps to -49.8 ps (8_setup) and -72.6 ps (8_route).
set fix_slew_first 1
source flow/top/fix.tcl
