# ------------------------------------------------------------------
# 5_gpl.tcl  Slice global placement and scan stitch
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/slice.tcl

read_db build/sfc_slice/4_scan.odb
read_corner_liberty slow
read_constraints constraints/sfc_slice.func.sdc
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]
set chain 0
foreach members [chains_by_location $scan_flops $scan_chain_count $band] {
  set members [move_off_chain_end $members $sync_first_stage]
  stitch_chain scan_chain$chain "scan_in\[$chain\]" "scan_out\[$chain\]" $members
  puts "scan chain $chain: [llength $members] flops"
  incr chain
}

# The chains follow the placement, so no second placement is run; one
# without timing undid the timing-driven placement's gains. Legal places
# let the checks and the tap rule judge real rows.
detailed_placement
check_placement

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_flow_rules

# ------------------------------------------------------------------
# Timing at global placement
# ------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

stage_done build/sfc_slice/5_gpl.odb
write_def build/sfc_slice/5_gpl.def
write_verilog build/sfc_slice/5_gpl.v
