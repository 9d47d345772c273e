# ------------------------------------------------------------------
# 8_setup.tcl  Top setup repair at SS alone, on routed wires
# ------------------------------------------------------------------
# The first repair's new cells were timed on global routes and with
# both corners loaded, and in run T22 the compressed write port's inputs
# then missed setup by 19 ps at sign-off. This round times them routed,
# at the slow corner alone.
set fix_source  8_repair
set fix_spef    8_repair.spef
set fix_stage   8_setup
set fix_def     8_setup.def
set fix_netlist 8_setup.v
set fix_corners slow

# Slews are repaired first, so that the setup repair times their
# buffers. Repaired after setup, they took run T29's rounds from
# +15.2 ps to -49.8 ps (8_setup) and -72.6 ps (8_route).
set fix_slew_first 1
source flow/top/fix.tcl
