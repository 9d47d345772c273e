# ------------------------------------------------------------------
# 4_scan.tcl  Top scan flop swap
# ------------------------------------------------------------------
source flow/common.tcl

read_db build/lovcen_sfc/3_pdn.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [swap_scan_flops $scan_enable]
puts "scan flops: $swapped"
global_connect

stage_done build/lovcen_sfc/4_scan.odb
