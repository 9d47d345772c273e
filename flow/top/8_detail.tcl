# ------------------------------------------------------------------
# 8_detail.tcl  Top detailed route and fill
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/top.tcl
source flow/top/procs.tcl

read_db build/lovcen_sfc/7_grt.odb

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

define_corner_scenes {slow fast} [list \
  slow build/sfc_slice/sfc_slice_slow.lib \
  fast build/sfc_slice/sfc_slice_fast.lib]

set ::clock_tree_built 1
read_constraints constraints/lovcen_sfc.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_kit_rc
layout_tool_settings

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Fill goes in ahead of the router, so that the decap cells' metal is
# routed around rather than added under finished wires.
filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# The crossings go first, each onto an open track between the fences.
# Without that a few of them met on one track and stayed there to the
# end of the route (six of 1,623 in run T20f). The fenced route is cut
# short, and a second route without the fences settles what it left.
set block [ord::get_db_block]
set crossing_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(cross|link)[0-9]+_buf} [$inst getName]]} {
    lappend crossing_nets [[[$inst findITerm [expr {[string match cross* [$inst getName]] ? "A" : "Y"}]] getNet] getName]
  }
}
puts "crossing nets: [llength $crossing_nets]"
set fenced_route_seconds 600

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route_first $crossing_nets $fenced_route_seconds \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc build/lovcen_sfc/reports/8_detail_fenced_drc.rpt -verbose 1

set crossing_layer [[[ord::get_db] getTech] findLayer $crossing_track_layer]
set fences 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $crossing_layer && [$box getDX] == [$crossing_layer getWidth]} {
    odb::dbObstruction_destroy $obstruction
    incr fences
  }
}
puts "crossing fences removed: $fences"

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc build/lovcen_sfc/reports/8_detail_drc.rpt -verbose 1

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# The database is written ahead of extraction, which drops the
# router's patches from it.
stage_done build/lovcen_sfc/8_detail.odb
write_def build/lovcen_sfc/8_detail.def

# ------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------

check_antennas -report_file build/lovcen_sfc/reports/8_detail_antenna.rpt
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_design_area
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
