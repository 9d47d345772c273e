# ------------------------------------------------------------------
# 7_grt.tcl  Top global route, repair and antennas
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/top.tcl
source flow/top/procs.tcl

read_db build/lovcen_sfc/6_cts.odb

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
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# M7 keeps its whole capacity in the crossing corridors from the band
# channel to the link boxes and the usual margin everywhere else: over
# the other slices, the hub and the channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]
set row_height 0.270
set margin_regions {}
set strip_x1 0.0
foreach name {u_slice0 u_slice1 u_slice2} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set y2 [expr {$y1 + $channel_y + [$box dy] / double($dbu) + $slice_keepout + 2 * $link_box_rows * $row_height}]
  foreach corridor [crossing_corridors $inst $crossing_track_layer $crossing_tracks_per_wire $corridor_gap] {
    lassign $corridor x1 x2
    set x1 [expr {$x1 - $corridor_margin}]
    set x2 [expr {$x2 + $corridor_margin}]
    lappend margin_regions [list $strip_x1 0.0 $x1 $die_y2] [list $x1 0.0 $x2 $y1] [list $x1 $y2 $x2 $die_y2]
    set strip_x1 $x2
  }
}
lappend margin_regions [list $strip_x1 0.0 $die_x2 $die_y2]
set_global_routing_layer_adjustment $crossing_track_layer 0.0
foreach region $margin_regions {
  set_global_routing_region_adjustment $region -layer $crossing_track_layer -adjustment $route_layer_adjustment
}

# The wires from the hub to the left half all turn at the foot of the
# top channel over slice 5, where the detailed router left most of its
# markers: over the upper link box in runs T13 and T15, and once the
# crossing buffers filled the lower link box, along that box's top
# rows (x 369 to 384 um, y 482 um). Less capacity from the lower link
# box's last rows upward sends the global routes further up the
# channel and leaves those rows to the link cells' own wires.
set corner_slice [[$block findInst u_slice5] getBBox]
set link_top [expr {[$corner_slice yMax] / double($dbu) + $slice_keepout + \
  2 * $link_box_rows * 0.270}]
set throat [list \
  [expr {[$corner_slice xMin] / double($dbu) + $link_box_left}] \
  [expr {$link_top - $throat_below_link_top}] \
  [expr {[$corner_slice xMax] / double($dbu) + $channel_x + $link_box_left}] \
  [expr {$link_top - $throat_below_link_top + $throat_height}]]
foreach {layer share} $throat_adjustment {
  set_global_routing_region_adjustment $throat -layer $layer -adjustment $share
}
puts "throat: $throat"
# The top channel carries more wires than its height was sized for (review
# finding L1), so a route with overflow there is taken and its misses
# are left to the detailed router and the reports.
global_route -congestion_report_file build/lovcen_sfc/reports/7_congestion.rpt -verbose -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Hold is repaired ahead of setup. In run T30 the setup repair reached
# +17.2 ps and was then taken back whole because it cost hold slack,
# which left the detailed route at -217 ps. Hold repair may stop at its
# buffer limit; the misses left then stand in the reports below and in
# sign-off, and the flow goes on to routing.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
join_regions
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file build/lovcen_sfc/reports/7_congestion_repair.rpt

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules, so this is expected to
# find nothing. It stays in place for a kit or a LEF that has them.
check_antennas -report_file build/lovcen_sfc/reports/7_antenna.rpt

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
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

stage_done build/lovcen_sfc/7_grt.odb
write_def build/lovcen_sfc/7_grt.def
