# ------------------------------------------------------------------
# 4_scan.tcl  Slice scan flop swap
# ------------------------------------------------------------------
source flow/common.tcl

read_db build/sfc_slice/3_pdn.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [swap_scan_flops $scan_enable]
puts "scan flops: $swapped"
puts "clock gates joined to scan_en: [join_gate_test_enables $scan_enable]"
global_connect

stage_done build/sfc_slice/4_scan.odb
