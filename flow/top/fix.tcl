# ------------------------------------------------------------------
# fix.tcl  Setup, hold and slew repair of the routed top
# ------------------------------------------------------------------
# The stage that sources this file names its source database and
# parasitics, its own stage and the DEF and netlist that it writes. The
# ECO revision's stages also name its folder, its slice views, its
# constraints and its slew margin.
source flow/common.tcl
source flow/settings/top.tcl
source flow/top/procs.tcl
source flow/eco.tcl

if {![info exists fix_dir]} {
  set fix_dir build/lovcen_sfc
}
if {![info exists fix_slice_dir]} {
  set fix_slice_dir build/sfc_slice
}
if {![info exists fix_sdc]} {
  set fix_sdc {constraints/lovcen_sfc.func.sdc}
}
if {![info exists fix_slew_margin]} {
  set fix_slew_margin $repair_slew_margin
  set fix_cap_margin $repair_cap_margin
}

read_db $fix_dir/$fix_source.odb
file mkdir $fix_dir/reports

# ------------------------------------------------------------------
# Corners and parasitics
# ------------------------------------------------------------------

define_corner_scenes $fix_corners [list \
  slow $fix_slice_dir/sfc_slice_slow.lib \
  fast $fix_slice_dir/sfc_slice_fast.lib]

set ::clock_tree_built 1
foreach file $fix_sdc {
  read_constraints $file
}
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_kit_rc
set_dont_use $dont_use_cells
layout_tool_settings
eco_tool_settings

# The routed wires' parasitics come from a session of their own,
# because extraction drops the router's patches from the database. The
# kit has one set of rules, so one file serves both corners.
foreach corner $fix_corners {
  read_spef -corner $corner $fix_dir/$fix_spef
}

# ------------------------------------------------------------------
# Routed base
# ------------------------------------------------------------------

# The tree, the slices, the crossing buffers and the scan order stay
# as routed: only data cells are added or resized.
lassign [freeze_clocks_and_blocks] clock_nets clock_drivers clock_sinks blocks
lassign [hold_crossings] crossing_cells crossing_nets
puts "crossings held: $crossing_cells buffers, $crossing_nets wires"

# A stage that sets fix_keepout_boxes changes nothing inside them
# (hold_keepout in flow/top/eco_route.tcl), as the ECO revision's rounds do.
if {[info exists fix_keepout_boxes]} {
  set keepout [hold_keepout $fix_keepout_boxes]
}

# In run T30 the base's repair moved four registers of u_link1 by a
# site, which would have routed their clock net again.
set firm_saved [hold_frozen_cells]
puts "frozen cells held in place: [expr {[llength $firm_saved] / 2}]"
set base_places [placement_snapshot]
set base_nets [net_snapshot]
puts "routed: [dict size $base_places] instances without fill"

report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -start_incremental -allow_congestion

# With both corners loaded, a port's delay from the clock pin of a
# register takes a latency between the two corners' (795 against 819 ps
# at SS in run T22), so the ports' setup is read too kindly. A round
# with the slow corner alone repairs setup only, and takes out no hold
# buffer, since it cannot see hold.
#
# A stage that sets fix_slew_first repairs slews ahead of setup, so that
# the setup repair times the slew repair's buffers: in the ECO
# revision's round (run E8a) the 120 ps slew repair after setup repair
# took setup from +15.5 to -69.8 ps.
if {![info exists fix_slew_first]} {
  set fix_slew_first 0
}
if {![info exists fix_vt_first]} {
  set fix_vt_first 0
}
if {$fix_slew_first} {
  repair_design -slew_margin $fix_slew_margin -cap_margin $fix_cap_margin
}
if {[llength $fix_corners] > 1} {
  repair_timing -setup -setup_margin $fix_setup_margin -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $fix_hold_margin -setup_margin $fix_setup_margin \
    -max_buffer_percent $fix_hold_buffer_percent -skip_pin_swap -skip_gate_cloning
} else {
  # A stage that sets fix_vt_first first changes threshold voltages
  # alone, which keeps each cell's outline and pins, so that neither its
  # place nor its wires change. In run E10 the round's added and resized
  # cells were put up to 14.7 um away in the full top rows of the hub,
  # and the route of the nets that they touched did not close.
  if {$fix_vt_first} {
    repair_timing -setup -setup_margin $fix_setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning
    report_worst_slack -max
  }
  repair_timing -setup -setup_margin $fix_setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_size_down -skip_cell_moves
}
if {!$fix_slew_first} {
  repair_design -slew_margin $fix_slew_margin -cap_margin $fix_cap_margin
}

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

lassign [changed_instances $base_places] added resized moved removed
set vt_kept {}
if {$fix_vt_first} {
  lassign [footprint_kept $base_places $resized] vt_kept resized
  puts "threshold voltage alone changed: [llength $vt_kept] cells, kept in place with their wires"
}
set saved [lock_unchanged $base_places $resized]
join_regions
if {[info exists fix_keepout_boxes]} {
  detailed_placement_outside $fix_keepout_boxes
} else {
  detailed_placement
}
restore_status $saved
check_placement

lassign [changed_instances $base_places] added resized moved removed
if {[llength $removed] > 0} {
  error "the fix removed [llength $removed] cells, first [lrange $removed 0 4]"
}
if {$fix_vt_first} {
  lassign [footprint_kept $base_places $resized] vt_kept resized
}
set touched [destroy_touched_wires $base_nets [concat $added $resized $moved]]
puts "changes: [llength $added] added, [llength $resized] resized, [llength $vt_kept] of threshold voltage alone, [llength $moved] moved, $touched nets routed again"

global_route -end_incremental -congestion_report_file $fix_dir/reports/${fix_stage}_congestion.rpt

# ------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------

# A stage that sets fix_route_calls routes in calls cut by wall time
# (route_eco_calls in flow/top/eco_route.tcl), as the ECO revision's rounds do.
if {[info exists fix_route_calls]} {
  route_eco_calls $fix_dir/reports/${fix_stage}_drc.rpt $fix_route_calls $fix_route_seconds $fix_route_again_seconds \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
} else {
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $fix_dir/reports/${fix_stage}_drc.rpt -verbose 1

  # The router stops where its count of violations no longer falls, and
  # a further call goes on from its wires. In run T30 the base's first
  # repair left 45 violations in three spots of the hub's top rows, which
  # a second call cleared. In run T31 eleven stayed over three calls at
  # the hub ends of slice 2's crossings, so the nets that the markers
  # name, held crossings and clock nets aside, are routed afresh.
  for {set call 2} {$call <= 3} {incr call} {
    set report [open $fix_dir/reports/${fix_stage}_drc.rpt]
    set markers [read $report]
    close $report
    set left [regexp -all {violation type:} $markers]
    if {$left == 0} {
      break
    }
    set ripped 0
    foreach token [lsort -unique [regexp -all -inline {net:\S+} $markers]] {
      set net [[ord::get_db_block] findNet [string range $token 4 end]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
      }
    }
    puts "detailed route call $call after $left violations, $ripped of their nets routed afresh"
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
      -output_drc $fix_dir/reports/${fix_stage}_drc.rpt -verbose 1
  }
}

if {[info exists keepout]} {
  release_keepout $keepout
}
filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# The DEF is written ahead of extraction, which drops the router's
# patches from the database.
restore_status $firm_saved
stage_done $fix_dir/$fix_stage.odb
write_def $fix_dir/$fix_def
write_verilog $fix_dir/$fix_netlist

# ------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------

check_antennas -report_file $fix_dir/reports/${fix_stage}_antenna.rpt
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
foreach corner $fix_corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
