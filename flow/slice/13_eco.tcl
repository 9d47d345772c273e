# ------------------------------------------------------------------
# 13_eco.tcl  Slice hold and transition ECO on the routed base
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/slice.tcl
source flow/settings/eco.tcl
source flow/eco.tcl
source flow/eco_context.tcl

# ------------------------------------------------------------------
# Procedures of this stage
# ------------------------------------------------------------------

# The ECO keeps every register, memory and clock cell as it is, so the
# stage stops on a change to one.
proc refuse_frozen_changes {names places} {
  foreach name $names {
    set cell [get_cells -quiet [string map {\\ {}} $name]]
    if {[llength $cell] == 1 && ![changeable_cell $cell]} {
      set inst [[ord::get_db_block] findInst $name]
      error "the ECO changed $name, a register, memory or clock cell (base [dict get $places $name], now\
 [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient])"
    }
  }
}

# Worst hold slack over the paths through a cell's outputs
proc hold_through {cell scene} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach path_end [find_timing_paths -through $pin -path_delay min -scenes $scene] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}

# Drivers of routed nets that slew over the target take the narrowest
# stronger cell of the same function that brings the net under it and
# leaves hold through it above the margin, or as it was where it was
# less. A register or clock cell keeps its master, and the stage stops
# where its net slews over the limit itself. The extraction of the
# routed wires is read by then. Returns the changed cells as name and
# new master.
proc strengthen_slow_drivers {slew_target slew_limit hold_scene hold_margin dont_use} {
  set drivers [dict create]
  foreach pin [get_pins -quiet */*] {
    if {[get_property $pin slew_max] <= $slew_target} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
    }
  }
  set changed [dict create]
  dict for {name cell} $drivers {
    set before [cell_slew $cell]
    if {![changeable_cell $cell]} {
      if {$before > $slew_limit} {
        error "$name drives a net at [format %.1f $before] ps, over the limit, and the ECO may not change it"
      }
      puts [format "routed slew: %s left at %.1f ps, a register or clock cell" $name $before]
      continue
    }
    set hold_floor [expr {min($hold_margin, [hold_through $cell $hold_scene])}]
    set chosen ""
    set chosen_width 0
    foreach master [swap_choices $cell $dont_use 4] {
      set width [[[ord::get_db] findMaster $master] getWidth]
      if {$chosen ne "" && $width >= $chosen_width} {
        continue
      }
      set original [get_name [get_lib_cells -of_objects $cell]]
      replace_cell $cell $master
      set slew [cell_slew $cell]
      set hold [hold_through $cell $hold_scene]
      replace_cell $cell $original
      if {$slew <= $slew_target && $hold >= $hold_floor} {
        set chosen $master
        set chosen_width $width
      }
    }
    if {$chosen eq ""} {
      puts "routed slew: no cell brings $name under [format %.1f $slew_target] ps ([format %.1f $before] ps)"
      continue
    }
    replace_cell $cell $chosen
    puts [format "routed slew: %s takes %s, %.1f to %.1f ps" $name $chosen $before [cell_slew $cell]]
    dict set changed $name $chosen
  }
  return $changed
}

# New and resized cells are legalized with every other cell locked,
# the wires of the nets they touch are destroyed, and the incremental
# route that the caller opened is closed. Returns the nets routed
# again.
proc route_changes {places nets round} {
  global eco_dir route_bottom_layer route_top_layer
  lassign [changed_instances $places] added resized moved removed
  set saved [lock_unchanged $places $resized]
  detailed_placement
  restore_status $saved
  check_placement

  lassign [changed_instances $places] added resized moved removed
  if {[llength $removed] > 0} {
    error "the ECO removed [llength $removed] cells of the base, first [lrange $removed 0 4]"
  }
  refuse_frozen_changes [concat $added $resized $moved] $places
  set touched [destroy_touched_wires $nets [concat $added $resized $moved]]
  puts "round $round: [llength $added] added, [llength $resized] resized, [llength $moved] moved, $touched nets routed again"

  set suffix [expr {$round == 0 ? "" : "_$round"}]
  global_route -end_incremental -congestion_report_file $eco_dir/reports/13_eco_congestion$suffix.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $eco_dir/reports/13_eco_drc$suffix.rpt -verbose 1
  return $touched
}

set base_dir build/sfc_slice
set eco_dir  build/sfc_slice_eco
set spef_dir $::env(ECO_SPEF_DIR)
set arrival_dir $::env(ECO_ARRIVAL_DIR)
file mkdir $eco_dir/reports

read_db $base_dir/8_route.odb

# ------------------------------------------------------------------
# Corners and parasitics
# ------------------------------------------------------------------

define_corner_scenes {slow fast}

set ::clock_tree_built 1
read_constraints constraints/sfc_slice.func.sdc
read_constraints constraints/sfc_slice_eco.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_kit_rc
set_dont_use $dont_use_cells
eco_tool_settings

# Sign-off's extraction of the base, so that the ECO starts from the
# slack that sign-off measured
read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef

# ------------------------------------------------------------------
# Placement contexts
# ------------------------------------------------------------------

# The master serves every placement, so each port budget is joined by
# the same budget moved to the hardest clock arrival of the top's
# registers over all placements: hold at FF and setup at SS.
set hold_context [worst_context [read_arrivals $arrival_dir/arrivals_FF.txt]]
set setup_context [worst_context [read_arrivals $arrival_dir/arrivals_SS.txt]]
set scene_offsets [dict create \
  fast [dict filter $hold_context key launch_first capture_last] \
  slow [dict filter $setup_context key launch_last capture_first]]
puts "placement context, ps from the slice's clk pin: $scene_offsets"
apply_port_context [port_budgets $eco_dir/reports/budgets.sdc] $scene_offsets 1

# ------------------------------------------------------------------
# Base
# ------------------------------------------------------------------

lassign [freeze_clocks_and_blocks] clock_nets clock_drivers clock_sinks blocks
puts "frozen: $clock_nets clock nets, $clock_drivers cells that drive them, $clock_sinks that they clock, $blocks memories"

# Registers behind a clock gate whose output net is not typed as a
# clock are held too. Without that the slew repair resized the driver
# of out_data[92], a register, on the base of run S14.
set held_registers 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isSequential] && ![dict exists $::eco_frozen_cells $name]} {
    set_dont_touch [get_cells $name]
    dict set ::eco_frozen_cells $name 1
    incr held_registers
  }
}
puts "registers held besides those under the tree: $held_registers"

# Frozen cells are held FIRM while the ECO runs and PLACED again before
# the layout is written. A resize that needs room otherwise shifts its
# neighbours, frozen or not: on the base of run S14 the slew repair
# moved the register of out_data[92] by two sites.
set firm_saved [hold_frozen_cells]
puts "frozen cells held in place: [expr {[llength $firm_saved] / 2}]"

set base_places [placement_snapshot]
set base_nets [net_snapshot]
puts "base: [dict size $base_places] instances without fill"

report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators > $eco_dir/reports/13_eco_base_drv.rpt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Transitions first, because a stronger driver also moves hold
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# No base cell moves: the hold repair otherwise shifts cells to make
# room, and on the base of run S14 it moved a register by two sites.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $eco_hold_buffer_percent -max_passes $eco_hold_passes -skip_pin_swap -skip_gate_cloning \
  -skip_cell_moves

# repair_timing can leave ends under the margin (RSZ-0064); each gets a
# delay cell of its own.
set padded [pad_hold_ends $eco_delay_cells $eco_delay_rounds $eco_hold_margin slow]
puts "hold ends padded: $padded"

# The hold repair works to the margins of every end, and leaves port
# paths whose setup and hold windows across the placements are
# narrower than both margins together.
set data_slew_limit 120.0   ;# ps, as the ECO revision's constraints set it
set port_window [dict create setup_scene slow hold_scene fast \
  setup_margin $eco_port_setup_margin hold_margin $eco_port_hold_margin \
  slew_limit [expr {$data_slew_limit * (100 - $eco_slew_margin) / 100}]]
set fitted [fit_port_paths $port_window $eco_port_changes $dont_use_cells]

# Delay cells are weak, so their loads are checked against the
# transition limit once more.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Legalization and route
# ------------------------------------------------------------------

set touched [route_changes $base_places $base_nets 0]

# ------------------------------------------------------------------
# Routed transitions and port paths
# ------------------------------------------------------------------

# The route's wires can slew well above the estimate that the repair
# saw, mostly where a weak cell drives a long wire to a new hold
# buffer. Each round extracts the routed wires, strengthens such
# drivers, fits the port paths again, and routes what changed.
set routed_slew_target [expr {$data_slew_limit * (100 - $eco_routed_slew_margin) / 100}]
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
  set round_places [placement_snapshot]
  set round_nets [net_snapshot]
  global_route -start_incremental
  set strengthened [strengthen_slow_drivers $routed_slew_target $data_slew_limit fast $eco_hold_margin $dont_use_cells]
  set refitted [fit_port_paths $port_window $eco_port_changes $dont_use_cells]
  if {[dict size $strengthened] == 0 && [dict size $refitted] == 0} {
    global_route -end_incremental
    puts "round $round: no routed net to strengthen and no port path under the margins"
    break
  }
  incr touched [route_changes $round_places $round_nets $round]
}

lassign [changed_instances $base_places] added resized moved removed
refuse_frozen_changes [concat $added $resized $moved] $base_places
puts "changes: [llength $added] added, [llength $resized] resized, [llength $moved] moved, $touched nets routed again"

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

restore_status $firm_saved
stage_done $eco_dir/8_route.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

set out [open $eco_dir/reports/13_eco_changes.txt w]
puts $out "base_instances [dict size $base_places]"
puts $out "added [llength $added]"
puts $out "resized [llength $resized]"
puts $out "moved [llength $moved]"
puts $out "nets_routed_again $touched"
close $out

# ------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/13_eco_drv.rpt
