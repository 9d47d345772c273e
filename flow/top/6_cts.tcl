# ------------------------------------------------------------------
# 6_cts.tcl  Top clock trunk, leaf trees and timing repair
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/top.tcl
source flow/top/procs.tcl

read_db build/lovcen_sfc/5_gpl.odb

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

define_corner_scenes {slow fast} [list \
  slow build/sfc_slice/sfc_slice_slow.lib \
  fast build/sfc_slice/sfc_slice_fast.lib]

read_constraints constraints/lovcen_sfc.func.sdc
set_kit_rc
layout_tool_settings

# scan_en and test_mode are left free in the flow, so that repair
# keeps the slews of their trees.
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The crossing buffers at both ends of the M7 crossings are held while
# this stage legalizes its clock cells among them, and released at its
# end. Shifted by a micron, two crossings can take one track of a full
# corridor.
set crossing_insts {}
foreach region [$block getRegions] {
  if {![regexp {^(band|link)[0-9]+$} [$region getName]]} {
    continue
  }
  foreach inst [$region getRegionInsts] {
    if {[$inst isDoNotTouch] && [[$inst getMaster] getName] eq $crossing_buffer && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend crossing_insts $inst
    }
  }
}
puts "crossing buffers held: [llength $crossing_insts]"

# ------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------

buffer_ports -inputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
join_regions
detailed_placement

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc clock_cell {inst} {
  return [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]
}

proc cell_output {inst} {
  foreach pin {GCLK Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock output"
}

# A clock buffer at x y (um), driven from net and driving a net of its own
proc clock_buffer {name master_name net x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] \
                    [expr {round($y * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out_net [odb::dbNet_create $block ${name}_out]
  $out_net setSigType CLOCK
  [$inst findITerm Y] connect $out_net
  return $inst
}

# Buffers every spacing um at most along straight legs through the
# given corners, with one on every stop (an x on a leg along x).
# Returns the nodes as {x y net}.
proc trunk_leg {prefix net corners stops} {
  global trunk_buffer trunk_spacing
  set points {}
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start xa ya
    lassign $end xb yb
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$length == 0} {
      continue
    }
    set marks {1.0}
    if {$ya == $yb} {
      foreach stop $stops {
        set along [expr {($stop - $xa) / ($xb - $xa)}]
        if {$along > 0 && $along < 1} {
          lappend marks $along
        }
      }
    }
    set last 0.0
    foreach mark [lsort -real -unique $marks] {
      set pieces [expr {int(ceil(($mark - $last) * $length / $trunk_spacing))}]
      for {set piece 1} {$piece <= $pieces} {incr piece} {
        set along [expr {$last + ($mark - $last) * $piece / double($pieces)}]
        lappend points [list [expr {$xa + ($xb - $xa) * $along}] [expr {$ya + ($yb - $ya) * $along}]]
      }
      set last $mark
    }
  }
  set nodes {}
  set index 0
  foreach point $points {
    lassign $point x y
    set inst [clock_buffer ${prefix}_$index $trunk_buffer $net $x $y]
    set net [[$inst findITerm Y] getNet]
    lappend nodes [list $x $y $net]
    incr index
  }
  return $nodes
}

# Register clock pins below a net, through the tree's cells and gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_cell $inst]} {
      set sinks [concat $sinks [sinks_below [[cell_output $inst] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Moves the tree builder's buffers below a net to the centre of their
# loads, the leaves first. A repeater, whose one load is a clock cell,
# stays where it is, so that long branches keep their repeaters.
proc centre_tree_buffers {net} {
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![clock_cell $inst]} {
      continue
    }
    set out_net [[cell_output $inst] getNet]
    incr moved [centre_tree_buffers $out_net]
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [$out_net getITerms] {
      if {![$load isOutputSignal]} {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
        set last [$load getInst]
      }
    }
    if {$count == 1 && [clock_cell $last]} {
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
  }
  return $moved
}

# Gated nets below a net, which the tree builder must be given by name
proc gated_nets_below {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[cell_output $inst] getNet]
      lappend nets $gated
      set nets [concat $nets [gated_nets_below $gated]]
    }
  }
  return $nets
}

# Gates below a net, through the tree's buffers
proc gates_below {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[clock_cell $inst]} {
      set gates [concat $gates [gates_below [[cell_output $inst] getNet]]]
    }
  }
  return $gates
}

# Register clock pins below a net that no gate stands before
proc direct_sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      continue
    } elseif {[clock_cell $inst]} {
      set sinks [concat $sinks [direct_sinks_below [[cell_output $inst] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Minimum and maximum clock tree path of the slice against input slew
# (ps), from its timing view
proc insertion_tables {lib_file} {
  set in [open $lib_file r]
  set text [read $in]
  close $in
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "$lib_file has no pin clk"
  }
  set tables {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type\s*:\s*KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp -start $start $pattern $text -> template values]} {
      error "$lib_file has no ${kind}_clock_tree_path table on clk"
    }
    set template_pattern [string map [list TEMPLATE $template] \
      {lu_table_template\(TEMPLATE\)\s*\{\s*variable_1\s*:\s*input_net_transition;\s*index_1\("([^"]*)"\)}]
    if {![regexp $template_pattern $text -> index]} {
      error "$lib_file: template $template is not indexed by input slew alone"
    }
    dict set tables $kind [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  }
  return $tables
}

proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $slew > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Mean arrival of register clock pins at the slow and the fast corner,
# a slice taken at the middle of its own insertion delay. With both
# scenes loaded and no derates, the late arrival is the slow corner's
# and the early one the fast corner's.
proc mean_arrival {iterms} {
  global slice_insertion
  set slow 0.0
  set fast 0.0
  foreach iterm $iterms {
    set pin [sta::db_to_sta_pin $iterm]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      foreach corner {slow fast} {
        set tables [dict get $slice_insertion $corner]
        set slew [get_property $pin [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
        set inside($corner) [expr {([table_value [dict get $tables min] $slew] + [table_value [dict get $tables max] $slew]) / 2}]
      }
      set late [expr {$late + $inside(slow)}]
      set early [expr {$early + $inside(fast)}]
    }
    set slow [expr {$slow + $late}]
    set fast [expr {$fast + $early}]
  }
  set count [llength $iterms]
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# Pads are cells, which speed up more than wires at the fast corner, so
# a unit is balanced on a blend of both corners: the slow arrival and
# the fast one scaled to the slow corner's latency.
proc balance_time {times} {
  global fast_scale fast_weight
  return [expr {(1.0 - $fast_weight) * [lindex $times 0] + $fast_weight * $fast_scale * [lindex $times 1]}]
}

proc unit_arrivals {names} {
  global unit_sinks
  set result [dict create]
  foreach name $names {
    dict set result $name [mean_arrival [dict get $unit_sinks $name]]
  }
  return $result
}

proc report_units {title names arrivals} {
  global unit_pads unit_sinks
  puts "$title"
  puts [format "  %-34s %6s %5s %8s %8s" unit sinks pads slow_ps fast_ps]
  foreach name $names {
    puts [format "  %-34s %6d %5d %8.1f %8.1f" $name [llength [dict get $unit_sinks $name]] \
      [llength [dict get $unit_pads $name]] {*}[dict get $arrivals $name]]
  }
}

# A pad buffer ahead of a clock pin, placed at its cell
proc add_pad {name input} {
  global pad_buffer
  set inst [$input getInst]
  lassign [$inst getLocation] x y
  set pad [clock_buffer $name $pad_buffer [$input getNet] [microns $x] [microns $y]]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect [[$pad findITerm Y] getNet]
  $inst setDoNotTouch $held
  return $pad
}

proc remove_pad {pad input} {
  set inst [$input getInst]
  set pad_in [[$pad findITerm A] getNet]
  set pad_out [[$pad findITerm Y] getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $pad_in
  $inst setDoNotTouch $held
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_out
}

# Adds or takes off pads until every unit meets its target, each
# unit's own delay for one pad taken from the round before.
proc balance_units {names targets title} {
  global unit_inputs unit_pads pad_delay pad_rounds
  set pad_units [dict create]
  foreach name $names {
    dict set pad_units $name $pad_delay
  }
  set arrivals [unit_arrivals $names]
  for {set round 1} {$round <= $pad_rounds} {incr round} {
    set changed 0
    set before $arrivals
    set counts [dict create]
    foreach name $names {
      set input [dict get $unit_inputs $name]
      set pads [dict get $unit_pads $name]
      dict set counts $name [llength $pads]
      set short [expr {[dict get $targets $name] - [balance_time [dict get $arrivals $name]]}]
      set step [expr {int(round($short / [dict get $pad_units $name]))}]
      for {set count 0} {$count < $step} {incr count} {
        lappend pads [add_pad clock_pad_${name}_[llength $pads] $input]
      }
      for {set count 0} {$count < -$step && [llength $pads] > 0} {incr count} {
        remove_pad [lindex $pads end] $input
        set pads [lrange $pads 0 end-1]
      }
      if {[llength $pads] != [dict get $counts $name]} {
        incr changed
      }
      dict set unit_pads $name $pads
    }
    puts "$title pad round $round: $changed units changed"
    if {$changed == 0} {
      break
    }
    detailed_placement
    refresh_parasitics
    set arrivals [unit_arrivals $names]
    foreach name $names {
      set added [expr {[llength [dict get $unit_pads $name]] - [dict get $counts $name]}]
      set gained [expr {[balance_time [dict get $arrivals $name]] - [balance_time [dict get $before $name]]}]
      if {$added != 0 && $gained / $added > 5.0} {
        dict set pad_units $name [expr {$gained / $added}]
      }
    }
  }
}

# Parasitics from the placement, or from global routes that are kept
# up to date in an incremental session
proc refresh_parasitics {} {
  global parasitics_source
  if {$parasitics_source eq "global_routing"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# Balance time of a unit less the pads that it has, which is as early
# as it can be made
proc unit_floor {name times} {
  global unit_pads pad_delay
  return [expr {[balance_time $times] - $pad_delay * [llength [dict get $unit_pads $name]]}]
}

# Gates first, each against the latest group of its own tap, and then
# the taps of each clock against the latest tap of that clock. Where
# units have pads from an earlier pass, the target is the latest that
# one of them can be made, so that pads come off as well as on.
proc balance_tree {title} {
  global tap_inputs tap_gates tap_direct tap_clocks fast_scale
  foreach clock [lsort -unique [dict values $tap_clocks]] {
    set tap_names {}
    dict for {group name} $tap_clocks {
      if {$name eq $clock} {
        lappend tap_names $group
      }
    }
    set slow_sum 0.0
    set fast_sum 0.0
    dict for {group times} [unit_arrivals $tap_names] {
      set slow_sum [expr {$slow_sum + [lindex $times 0]}]
      set fast_sum [expr {$fast_sum + [lindex $times 1]}]
    }
    set fast_scale [expr {$slow_sum / $fast_sum}]
    puts [format "%s %s: fast arrivals scaled by %.3f" $title $clock $fast_scale]

    set gate_targets [dict create]
    set gate_names {}
    foreach group $tap_names {
      set gates [dict get $tap_gates $group]
      if {[llength $gates] == 0} {
        continue
      }
      set latest -1e9
      dict for {name times} [unit_arrivals $gates] {
        set latest [expr {max($latest, [unit_floor $name $times])}]
      }
      set direct [dict get $tap_direct $group]
      if {[llength $direct] > 0} {
        set latest [expr {max($latest, [balance_time [mean_arrival $direct]])}]
      }
      foreach name $gates {
        dict set gate_targets $name $latest
        lappend gate_names $name
      }
    }
    balance_units $gate_names $gate_targets "$title $clock gates"

    set arrivals [unit_arrivals $tap_names]
    report_units "$title $clock taps before balancing" $tap_names $arrivals
    set target -1e9
    dict for {group times} $arrivals {
      set target [expr {max($target, [unit_floor $group $times])}]
    }
    puts [format "%s %s balance target %.1f ps" $title $clock $target]
    set tap_targets [dict create]
    foreach group $tap_names {
      dict set tap_targets $group $target
    }
    balance_units $tap_names $tap_targets "$title $clock taps"
    report_units "$title $clock taps after balancing" $tap_names [unit_arrivals $tap_names]
  }
}

# ------------------------------------------------------------------
# Clock sinks by group
# ------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set hclk_net [[$block findBTerm hclk] getNet]

# Gates move to the centre of their registers, so that every gated
# subtree is local. A gate left where placement put it drove registers
# 120 um away through one buffer, 140 ps after the rest of its tap.
foreach net [list $clock_net $hclk_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set gated [sinks_below [[cell_output $inst] getNet]]
    foreach sink $gated {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $gated]}] [expr {$sum_y / [llength $gated]}]
  }
}
detailed_placement

# Every sink of clk goes to one tap: each slice alone, and the rest by
# unit and by kind, so that registers behind a gate, behind a wide gate
# (which takes a deeper tree) and without one can be timed apart. The
# hub's small units share one tap. Gates that synthesis added belong
# to the unit of most of their registers. The sinks of hclk are split
# by kind alone.
set groups [dict create]
set tap_clocks [dict create]
set anchors [dict create]
foreach {clock net} [list clk $clock_net hclk $hclk_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend groups [$inst getName] $iterm
      dict set tap_clocks [$inst getName] $clock
      continue
    }
    set kind flops
    set units {}
    if {[string match ICG* [$master getName]]} {
      set gated [sinks_below [[cell_output $inst] getNet]]
      set kind [expr {[llength $gated] >= $wide_gate_sinks ? "wide_gates" : "gates"}]
      foreach sink $gated {
        dict incr units [lindex [split [[$sink getInst] getName] .] 0]
      }
      set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
    } else {
      set unit [lindex [split [$inst getName] .] 0]
    }
    if {$unit in $hub_units && $unit ni $hub_port_units} {
      set unit hub
    }
    if {$clock eq "hclk"} {
      set unit hclk
    }
    dict lappend groups ${unit}_$kind $iterm
    dict set tap_clocks ${unit}_$kind $clock
  }
}

# A tap's anchor is its slice pin, or the centre of its registers
dict for {group iterms} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
      set sinks [list [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
    } elseif {[clock_cell $inst]} {
      set sinks {}
      foreach sink [sinks_below [[cell_output $inst] getNet]] {
        lassign [[$sink getInst] getLocation] x y
        lappend sinks [list [microns $x] [microns $y]]
      }
    } else {
      lassign [$inst getLocation] x y
      set sinks [list [list [microns $x] [microns $y]]]
    }
    foreach sink $sinks {
      set sum_x [expr {$sum_x + [lindex $sink 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1]}]
      incr count
    }
  }
  dict set anchors $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# Trunk rows: the top channel between the link boxes and the
# concentrator regions, and the band channel between the two bands.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
set hub_box [box_microns [[$block findRegion hub] getBoundaries]]
set link_top 0.0
set concentrator_bottom 1e9
foreach region [$block getRegions] {
  lassign [box_microns [lindex [$region getBoundaries] 0]] x0 y0 x1 y1
  if {[string match link* [$region getName]]} {
    set link_top [expr {max($link_top, $y1)}]
  }
  if {[string match concentrator* [$region getName]]} {
    set concentrator_bottom [expr {min($concentrator_bottom, $y0)}]
  }
}
set top_row [expr {($link_top + $concentrator_bottom) / 2}]

set lower_top 0.0
set upper_bottom 1e9
set upper_pins {}
set lower_pins {}
foreach slice $slices {
  lassign [box_microns [$slice getBBox]] x0 y0 x1 y1
  lassign [box_microns [[$slice findITerm clk] getBBox]] pin_x
  if {$y0 >= [lindex $hub_box 1] - 2.0} {
    set upper_bottom [expr {min($upper_bottom, $y0)}]
    lappend upper_pins $pin_x
  } else {
    set lower_top [expr {max($lower_top, $y1)}]
    lappend lower_pins $pin_x
  }
}
set band_row [expr {($lower_top + $upper_bottom) / 2}]


# The spine runs up the channel between the hub and the upper slices
# to its left, which holds no logic, so its buffers stay where they are
# put and the band leg can turn down from its foot.
set spine_x 1e9
foreach slice $slices {
  lassign [box_microns [$slice getBBox]] x0 y0 x1 y1
  if {$x1 <= [lindex $hub_box 0] && $y0 >= [lindex $hub_box 1] - 2.0} {
    set spine_x [expr {([lindex $hub_box 0] + $x1) / 2}]
  }
}

# Root on the clk port, in the hub's first row
set clock_port [$block findBTerm clk]
lassign [box_microns [$clock_port getBBox]] port_x0 port_y0 port_x1 port_y1
set root_x [expr {($port_x0 + $port_x1) / 2}]
set root_y [expr {[lindex $hub_box 1] + 0.5}]
$clock_net setSigType CLOCK
set root [clock_buffer clock_root $trunk_buffer $clock_net $root_x $root_y]
set root_net [[$root findITerm Y] getNet]

# The hub's first row is full, and the legalizer moved a root put there
# 40 um along it. The root is set on the row's site grid and held FIRM,
# so that the cells around it move instead.
set root_dbu_y [expr {round($root_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set root_dbu_x [expr {round($root_x * $dbu)}]
  if {[$box yMin] <= $root_dbu_y && $root_dbu_y < [$box yMax] &&
      [$box xMin] <= $root_dbu_x && $root_dbu_x < [$box xMax]} {
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ($root_dbu_x - [$box xMin]) / $site_width * $site_width}]
    $root setOrient [$row getOrient]
    $root setLocation $x [$box yMin]
    $root setPlacementStatus FIRM
  }
}

# From the root along the hub's first row to the foot of the spine,
# then up the spine and east and west along the top channel, stopping
# over every upper slice pin. The band leg turns down from the foot into
# the band channel and runs west over the lower slice pins.
set foot [trunk_leg clock_foot $root_net [list [list $root_x $root_y] [list $spine_x $root_y]] {}]
set foot_net [lindex $foot end 2]
set spine [trunk_leg clock_spine $foot_net [list [list $spine_x $root_y] [list $spine_x $top_row]] {}]
set spine_top [lindex $spine end]
set west_stops {}
set east_stops {}
foreach x $upper_pins {
  if {$x < $spine_x} {
    lappend west_stops $x
  } else {
    lappend east_stops $x
  }
}
set west_end [tcl::mathfunc::min {*}$west_stops]
set east_end [tcl::mathfunc::max {*}$east_stops]
set top_west [trunk_leg clock_west [lindex $spine_top 2] \
  [list [lrange $spine_top 0 1] [list $west_end $top_row]] $west_stops]
set top_east [trunk_leg clock_east [lindex $spine_top 2] \
  [list [lrange $spine_top 0 1] [list $east_end $top_row]] $east_stops]
set band_end [tcl::mathfunc::min {*}$lower_pins]
set band [trunk_leg clock_band $foot_net \
  [list [list $spine_x $root_y] [list $spine_x $band_row] [list $band_end $band_row]] $lower_pins]
set nodes [concat [list [list $root_x $root_y $root_net]] $foot $spine $top_west $top_east $band]
puts "clock trunk: [llength $nodes] nodes, top row at [format %.2f $top_row] um, band row at [format %.2f $band_row] um"

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

# Trunk length from the root to each node
set trunk_length [dict create $root_net 0.0]
foreach node [lrange $nodes 1 end] {
  lassign $node x y net
  set parent_net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  lassign [lsearch -inline -index 2 $nodes $parent_net] parent_x parent_y
  dict set trunk_length $net [expr {[dict get $trunk_length $parent_net] + abs($x - $parent_x) + abs($y - $parent_y)}]
}

# A slice hangs on the trunk node over its pin. Every other group of
# clk hangs on the node furthest along the trunk within tap_reach of its
# anchor, or else on the nearest node. Groups near the root then take
# trunk in place of some pads, which speed up more than wires at FF:
# the NoC groups carried 16 to 18 pads in run C5 and came 30 to 65 ps
# after the mean at SS and within 12 ps of it at FF. Each group has a tap
# buffer of its own, and its sinks move from the port's net to the tap.
# The taps of hclk stand at the hclk port.
lassign [box_microns [[$block findBTerm hclk] getBBox]] x0 y0 x1 y1
set hclk_node [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $hclk_net]
set tap_inputs [dict create]
set tap_nets {}
set trunk_insts [list $root]
foreach node [lrange $nodes 1 end] {
  lappend trunk_insts [[[lindex $node 2] getFirstOutput] getInst]
}
dict for {group iterms} $groups {
  lassign [dict get $anchors $group] anchor_x anchor_y
  set best $hclk_node
  if {[dict get $tap_clocks $group] eq "clk"} {
    set reach [expr {[[[[lindex $iterms 0] getInst] getMaster] isBlock] ? 0.0 : $tap_reach}]
    set best_distance 1e9
    set best_length -1.0
    foreach node $nodes {
      lassign $node x y net
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      set length [dict get $trunk_length $net]
      if {$distance <= $reach && $length > $best_length} {
        set best $node
        set best_length $length
      } elseif {$best_length < 0 && $distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
  }
  lassign $best x y net
  set tap [clock_buffer clock_tap_$group $tap_buffer $net $x $y]
  set tap_net [[$tap findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  if {![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
    lappend tap_nets $tap_net
  }
  dict set tap_inputs $group [$tap findITerm A]
  lappend trunk_insts $tap
  puts [format "tap %-30s %5d sinks, anchor %7.2f %7.2f, node %7.2f %7.2f" $group [llength $iterms] $anchor_x $anchor_y $x $y]
}

# Neither the tree builder nor repair may resize or remove the trunk
# and the taps.
foreach inst $trunk_insts {
  $inst setDoNotTouch 1
}
detailed_placement

# ------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------

# Only the taps' nets and the gated nets below them are built, so that
# the trunk stays as placed. Gated branches are built as trees of their
# own and balanced with the pads below.
set build_nets $tap_nets
foreach net $tap_nets {
  set build_nets [concat $build_nets [gated_nets_below $net]]
}
set build_names [lmap net $build_nets {$net getName}]
puts "leaf trees on [llength $build_names] nets"

set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -clk_nets $build_names -max_skew $cts_max_skew -max_slew $cts_max_slew
set_propagated_clock [all_clocks]

# The tree builder puts its buffers where rows have room, which in the
# full hub is at its edges: the leaf buffers of the write port's lanes
# stood 55 to 70 um from their registers. Every buffer that it added
# moves to the centre of its loads, joins the region that it then lies
# in, and is legalized there.
set moved 0
foreach net $tap_nets {
  incr moved [centre_tree_buffers $net]
}
puts "tree buffers moved to their loads: $moved"
join_regions
detailed_placement

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------

# Every gate below a tap, and then every tap, is delayed by a chain of
# pad buffers ahead of its clock pin. Within a tap the gated registers
# are brought to the latest of the tap's own groups, and then every tap
# to the latest tap, a slice taken with the middle of its own insertion
# delay.
set slice_insertion [dict create \
  slow [insertion_tables build/sfc_slice/sfc_slice_slow.lib] \
  fast [insertion_tables build/sfc_slice/sfc_slice_fast.lib]]
set unit_inputs [dict create]
set unit_sinks [dict create]
set unit_pads [dict create]
set tap_gates [dict create]
set tap_direct [dict create]
set gate_index 0
dict for {group input} $tap_inputs {
  set tap_net [[cell_output [$input getInst]] getNet]
  dict set unit_inputs $group $input
  dict set unit_sinks $group [sinks_below $tap_net]
  dict set unit_pads $group {}
  dict set tap_direct $group [direct_sinks_below $tap_net]
  dict set tap_gates $group {}
  foreach gate [gates_below $tap_net] {
    set name gate$gate_index
    dict set unit_inputs $name [$gate findITerm CLK]
    dict set unit_sinks $name [sinks_below [[cell_output $gate] getNet]]
    dict set unit_pads $name {}
    dict lappend tap_gates $group $name
    incr gate_index
  }
}

# Derates come off while the units are measured and return with the
# constraints after the tree.
unset_timing_derate
estimate_parasitics -placement
puts "trunk arrivals"
foreach inst $trunk_insts {
  set pin [sta::db_to_sta_pin [$inst findITerm Y]]
  lassign [$inst getLocation] x y
  puts [format "  %-34s %7.2f %7.2f %7.1f %7.1f ps" [$inst getName] [microns $x] [microns $y] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

set parasitics_source placement
balance_tree placement

# Against the mean, placement estimates put the groups of run T19 up
# to 61 ps from their routed arrivals (the write port's gated registers
# early, slice links 2 and 5 late), and global routes up to 29 ps. The
# pads are therefore set once more on a global route of every net,
# which is kept up to date incrementally while pads come and go.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -allow_congestion
global_route -start_incremental
set parasitics_source global_routing
estimate_parasitics -global_routing
balance_tree "global routes"
global_route -end_incremental
set parasitics_source placement

dict for {name pads} $unit_pads {
  foreach pad $pads {
    $pad setDoNotTouch 1
  }
}

repair_clock_nets
join_regions
detailed_placement

# ------------------------------------------------------------------
# Port budgets after the tree
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints constraints/lovcen_sfc.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -scenes fast -format end -group_path_count 20

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
# Hold repair may stop at its buffer limit. The misses left then stand
# in the reports below and go on to the repair after global route.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
join_regions
detailed_placement
check_placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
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

foreach inst $crossing_insts {
  $inst setPlacementStatus PLACED
}
stage_done build/lovcen_sfc/6_cts.odb
