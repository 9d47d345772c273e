# ------------------------------------------------------------------
# 6_cts.tcl  Slice clock tree and timing repair
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/slice.tcl

read_db build/sfc_slice/5_gpl.odb

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Both corners are repaired in one session, SS for setup and FF for
# hold. ASAP7 has one set of RC values, so both take the same wires.
define_corner_scenes {slow fast}

read_constraints constraints/sfc_slice.func.sdc
set_kit_rc

# scan_en is left free in the flow, where the constraints hold it low,
# so that repair keeps the slews of its tree.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------

# A few inputs reach logic ahead of their register, and every port that
# switches must meet a buffer first.
buffer_ports -inputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The memories stay on the clock net as sinks. This tree builder clocks
# them with the registers (360 to 417 ps against 392 to 417 at SS).
# Hung on the tree once it stood, they came 230 ps late or broke the
# clock slew limit, and took over 3,000 hold buffers against 1,972.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew
set_propagated_clock [all_clocks]

repair_clock_nets
detailed_placement

# ------------------------------------------------------------------
# Port budgets after the tree
# ------------------------------------------------------------------

# The port delays are read again once the tree stands, because the
# mean clock arrival then gives them a reference pin.
set ::clock_tree_built 1
read_constraints constraints/sfc_slice.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -scenes fast -format end -group_path_count 20

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
set dbu [$block getDbUnitsPerMicron]
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr hold_count
  }
}
puts [format "hold buffers: %d, %.1f um^2" $hold_count $hold_area]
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

stage_done build/sfc_slice/6_cts.odb
