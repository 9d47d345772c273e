# ------------------------------------------------------------------
# 9_eco.tcl  Top hold and transition ECO on the routed base
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/top.tcl
source flow/settings/eco.tcl
source flow/top/eco_route.tcl
source flow/eco.tcl

set base_dir  build/lovcen_sfc
set eco_dir   build/lovcen_sfc_eco
set slice_dir build/sfc_slice_eco
set spef_dir  $::env(ECO_SPEF_DIR)
file mkdir $eco_dir/reports

read_db $base_dir/8_route.odb

# ------------------------------------------------------------------
# Corners and parasitics
# ------------------------------------------------------------------

# The slices are timed by the views of their own ECO revision.
define_corner_scenes {slow fast} [list \
  slow $slice_dir/sfc_slice_slow.lib \
  fast $slice_dir/sfc_slice_fast.lib]

set ::clock_tree_built 1
read_constraints constraints/lovcen_sfc.func.sdc
read_constraints constraints/lovcen_sfc_eco.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_kit_rc
set_dont_use $dont_use_cells
layout_tool_settings
eco_tool_settings

read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef

# ------------------------------------------------------------------
# Base
# ------------------------------------------------------------------

lassign [freeze_clocks_and_blocks] clock_nets clock_drivers clock_sinks blocks
puts "frozen: $clock_nets clock nets, $clock_drivers cells that drive them, $clock_sinks that they clock, $blocks slices"

# Frozen cells are held FIRM while the ECO runs and PLACED again before
# the layout is written. A resize that needs room otherwise shifts its
# neighbours, frozen or not: on the slice's base of run S14 the slew
# repair moved a register by two sites.
set firm_saved [hold_frozen_cells]
puts "frozen cells held in place: [expr {[llength $firm_saved] / 2}]"
lassign [hold_crossings] crossing_cells crossing_nets
puts "crossings held: $crossing_cells buffers, $crossing_nets wires"
set keepout [hold_keepout $eco_keepout_boxes]

set base_places [placement_snapshot]
set base_nets [net_snapshot]
puts "base: [dict size $base_places] instances without fill"

report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators > $eco_dir/reports/9_eco_base_drv.rpt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -start_incremental -allow_congestion

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# No base cell moves: the hold repair otherwise shifts cells to make
# room, and on the base of run S14 it moved a register by two sites.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $eco_hold_buffer_percent -max_passes $eco_hold_passes -skip_pin_swap -skip_gate_cloning \
  -skip_cell_moves

set padded [pad_hold_ends $eco_delay_cells $eco_delay_rounds $eco_hold_margin slow]
puts "hold ends padded: $padded"

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

lassign [changed_instances $base_places] added resized moved removed
set saved [lock_unchanged $base_places $resized]
detailed_placement_outside $eco_keepout_boxes
restore_status $saved
check_placement

lassign [changed_instances $base_places] added resized moved removed
if {[llength $removed] > 0} {
  error "the ECO removed [llength $removed] cells of the base, first [lrange $removed 0 4]"
}
set touched [destroy_touched_wires $base_nets [concat $added $resized $moved]]
puts "changes: [llength $added] added, [llength $resized] resized, [llength $moved] moved, $touched nets routed again"

global_route -end_incremental -congestion_report_file $eco_dir/reports/9_eco_congestion.rpt

# ------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------

route_eco_calls $eco_dir/reports/9_eco_drc.rpt $eco_route_calls $eco_route_seconds $eco_route_again_seconds \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

release_keepout $keepout
filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The DEF is written ahead of extraction, which drops the router's
# patches from the database. The setup round on these routed wires
# (9_setup) writes the revision's final database.
restore_status $firm_saved
stage_done $eco_dir/9_eco.odb
write_def $eco_dir/9_eco.def
write_verilog $eco_dir/9_eco.v

set out [open $eco_dir/reports/9_eco_changes.txt w]
puts $out "base_instances [dict size $base_places]"
puts $out "added [llength $added]"
puts $out "resized [llength $resized]"
puts $out "moved [llength $moved]"
puts $out "nets_routed_again $touched"
close $out

# ------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------

# The router's extraction refuses a top whose routing is left with
# shorts, and the reports then keep the base's parasitics.
if {[catch {extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules} message]} {
  puts "extraction refused: $message"
}
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/9_eco_drv.rpt
