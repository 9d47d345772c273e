# ------------------------------------------------------------------
# 4_scan.tcl  Slice scan flop swap
# ------------------------------------------------------------------
source flow/common.tcl

read_db build/sfc_slice/3_pdn.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [swap_scan_flops $scan_enable]
puts "scan flops: $swapped"
global_connect

stage_done build/sfc_slice/4_scan.odb
