# ------------------------------------------------------------------
# 9_finish.tcl  Last ECO setup repair at SS, by sizing alone
# ------------------------------------------------------------------
# The rounds before this one add slew buffers, which the legalizer may
# put far from their nets where the hub is full. In run E9 one such
# buffer left an INVx1 driving 21.5 fF at 239 ps, and sign-off read
# -48.4 ps at SS where the round's own figure was +18.8 ps. This round
# sizes cells up on the routed wires as sign-off extracts them, and
# adds no cell.
source flow/common.tcl
source flow/settings/top.tcl
source flow/settings/eco.tcl
source flow/top/procs.tcl
source flow/top/eco_route.tcl
source flow/eco.tcl

set eco_dir   build/lovcen_sfc_eco
set slice_dir build/sfc_slice_eco
read_db $eco_dir/9_route.odb
file mkdir $eco_dir/reports

# ------------------------------------------------------------------
# Corner and parasitics
# ------------------------------------------------------------------

define_corner_scenes slow [list \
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
read_spef -corner slow $eco_dir/9_route.spef

# ------------------------------------------------------------------
# Routed ECO
# ------------------------------------------------------------------

lassign [freeze_clocks_and_blocks] clock_nets clock_drivers clock_sinks blocks
lassign [hold_crossings] crossing_cells crossing_nets
puts "crossings held: $crossing_cells buffers, $crossing_nets wires"
set keepout [hold_keepout $eco_keepout_boxes]

# Frozen cells stay in place while resized neighbours are legalized.
set firm_saved [hold_frozen_cells]
puts "frozen cells held in place: [expr {[llength $firm_saved] / 2}]"

set base_places [placement_snapshot]
set base_nets [net_snapshot]
puts "routed: [dict size $base_places] instances without fill"

report_worst_slack -max
report_tns
report_worst_slack -min

# ------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -start_incremental -allow_congestion

repair_timing -setup -setup_margin $fix_setup_margin -sequence size -skip_size_down \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Legalization and route
# ------------------------------------------------------------------

lassign [changed_instances $base_places] added resized moved removed
if {[llength $added] > 0 || [llength $removed] > 0} {
  error "the sizing round added [llength $added] and removed [llength $removed] cells"
}
set saved [lock_unchanged $base_places $resized]
join_regions
detailed_placement_outside $eco_keepout_boxes
restore_status $saved
check_placement

lassign [changed_instances $base_places] added resized moved removed
set touched [destroy_touched_wires $base_nets [concat $resized $moved]]
puts "changes: [llength $resized] resized, [llength $moved] moved, $touched nets routed again"

global_route -end_incremental -congestion_report_file $eco_dir/reports/9_finish_congestion.rpt

route_eco_calls $eco_dir/reports/9_finish_drc.rpt $eco_route_calls $eco_route_seconds $eco_route_again_seconds \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

release_keepout $keepout
filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

restore_status $firm_saved
stage_done $eco_dir/8_route.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# ------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------

check_antennas -report_file $eco_dir/reports/9_finish_antenna.rpt
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
