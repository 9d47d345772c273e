# ------------------------------------------------------------------
# 8_repair.tcl  Top repair on the detailed route's parasitics
# ------------------------------------------------------------------
set fix_source  8_detail
set fix_spef    8_detail.spef
set fix_stage   8_repair
set fix_def     8_repair.def
set fix_netlist 8_repair.v
set fix_corners {slow fast}
source flow/top/fix.tcl
