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
# That call routes without timing, which keeps the crossings away from
# their neighbours: with timing it left 95 pairs of crossings on shared
# tracks and 1,088 violations, and from there a route without the
# fences moved crossings onto the free tracks beside others (run T25:
# 153 crossings beside another, all over 200 ps of slew at SS). The
# fences stay until both calls are done, and the second call, with
# timing, settles what the first left. The router also moved crossings
# off a slice's outer tracks into the channels beside it, where no
# fence stood, and packed them there on neighbouring tracks (run T26:
# 120 crossing wires, the worst slews of the run), so the channels of
# the upper row get fences too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set crossing_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(cross|link)[0-9]+_buf} [$inst getName]]} {
    lappend crossing_nets [[[$inst findITerm [expr {[string match cross* [$inst getName]] ? "A" : "Y"}]] getNet] getName]
  }
}
puts "crossing nets: [llength $crossing_nets]"
set fenced_route_seconds 600

set channel_fence_count 0
foreach {left right} {u_slice3 u_slice4 u_slice4 u_slice5 u_slice5 {}} {
  set box [[$block findInst $left] getBBox]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set x2 [expr {$right eq "" ? $x1 + $channel_x : [[[$block findInst $right] getBBox] xMin] / double($dbu)}]
  incr channel_fence_count [llength [channel_fences $x1 $x2 \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    $crossing_track_layer $crossing_tracks_per_wire]]
}
puts "channel fences: $channel_fence_count"

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route_first $crossing_nets $fenced_route_seconds \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc build/lovcen_sfc/reports/8_detail_fenced_drc.rpt -verbose 1

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc build/lovcen_sfc/reports/8_detail_drc.rpt -verbose 1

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
