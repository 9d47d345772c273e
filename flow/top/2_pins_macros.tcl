# ------------------------------------------------------------------
# 2_pins_macros.tcl  Top slice sites, channels, taps and pins
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/top.tcl
source flow/top/procs.tcl

read_db build/lovcen_sfc/1_floorplan.odb
read_corner_liberty slow
read_constraints constraints/lovcen_sfc.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]

# ------------------------------------------------------------------
# Slice sites
# ------------------------------------------------------------------

# Six columns share the width. The short leg holds slices 0 to 2, the
# upper band slices 3 to 5, the hub and slices 6 and 7, and the top
# channel runs above the upper band.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sfc_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  error "expected eight slices, found [llength $slices]"
}
set master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width  [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

set column_pitch [expr {$slice_width + $channel_x}]
set upper_y [expr {$die_height - $top_channel - $slice_height}]
set lower_y [expr {$upper_y - $channel_y - $slice_height}]
set hub_x   [expr {3 * $column_pitch}]

if {$upper_y < $notch_y - 0.001} {
  error "the upper band reaches into the notch"
}
if {$lower_y < 0 || $hub_x < $notch_x || 2 * $column_pitch + $slice_width > $notch_x} {
  error "the slice sites do not fit the outline"
}
if {abs(6 * $slice_width + 5 * $channel_x - $die_width) > 0.2} {
  error "six columns and five channels do not fill the width"
}

set site_columns {0 1 2 0 1 2 4 5}
set site_bands   {lower lower lower upper upper upper upper upper}
foreach name $slices {
  regexp {(\d+)$} $name -> index
  set x [expr {[lindex $site_columns $index] * $column_pitch}]
  if {[lindex $site_bands $index] eq "lower"} {
    set y $lower_y
  } else {
    set y $upper_y
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}

# The band channel boxes over the pins of the lower slices, which hold
# their crossing buffers (below)
set band_y1 [expr {$lower_y + $slice_height + $slice_keepout}]
set band_y2 [expr {$upper_y - $slice_keepout}]
set band_slices {}
foreach name $slices {
  regexp {(\d+)$} $name -> index
  if {[lindex $site_bands $index] ne "lower"} {
    continue
  }
  set pin_x1 $die_width
  set pin_x2 0
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set x [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
      set pin_x1 [expr {min($pin_x1, $x)}]
      set pin_x2 [expr {max($pin_x2, $x)}]
    }
  }
  set corridors [crossing_corridors [$block findInst $name] $crossing_track_layer \
    $crossing_tracks_per_wire $corridor_gap]
  set corridor_x1 [lindex $corridors 0 0]
  set corridor_x2 [lindex $corridors end 1]
  set corridor_span($index) [list [expr {$corridor_x1 - $band_box_margin}] \
    [expr {$corridor_x2 + $band_box_margin}]]
  set band_box($index) [list [expr {min($pin_x1, $corridor_x1) - $band_box_margin}] $band_y1 \
    [expr {max($pin_x2, $corridor_x2) + $band_box_margin}] $band_y2]
  lappend band_slices $name
}

# ------------------------------------------------------------------
# Keep-outs, channels and taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $slice_keepout -halo_width_y $slice_keepout

# The top's logic goes to the hub and the top channel. The band
# channel, the channels between slices and the strip under the short
# leg get soft blockages, so that only buffers go there later.
proc soft_blockage {x1 y1 x2 y2} {
  if {$x2 - $x1 > 0.01 && $y2 - $y1 > 0.01} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  }
}
set lower_top [expr {$lower_y + $slice_height}]
set upper_top [expr {$upper_y + $slice_height}]
soft_blockage 0 0 $notch_x $lower_y
set band_x 0
foreach name $band_slices {
  regexp {(\d+)$} $name -> index
  lassign $band_box($index) x1 y1 x2 y2
  soft_blockage $band_x $lower_top $x1 $upper_y
  soft_blockage $x1 $lower_top $x2 $y1
  soft_blockage $x1 $y2 $x2 $upper_y
  set band_x $x2
}
soft_blockage $band_x $lower_top $notch_x $upper_y
for {set column 0} {$column < 6} {incr column} {
  set gap_left [expr {$column * $column_pitch + $slice_width}]
  if {$column < 2} {
    soft_blockage $gap_left $lower_y [expr {$gap_left + $channel_x}] $lower_top
  } elseif {$column == 2} {
    soft_blockage $gap_left $lower_y $notch_x $lower_top
  }
  if {$column < 5} {
    soft_blockage $gap_left $upper_y [expr {$gap_left + $channel_x}] $upper_top
  }
}

# ------------------------------------------------------------------
# Hub and concentrator regions
# ------------------------------------------------------------------

# Without a region the placer stretched the NoC interfaces and the
# dispatcher from the hub toward the slices they feed, and their own
# control paths missed the clock by a nanosecond. The hub units are
# held to the hub site. Left free, each concentrator spread from its
# pair toward the hub, so that its row counters missed by up to 150 ps
# and its beat register drove the tile port across 300 um. Each
# concentrator is held to the top channel above its pair.
#
# The placer closes a region to every cell outside it, so the gates of
# the flat netlist, which carry no unit name, must be sorted too: a gate
# joins a group when all the registers and ports that it feeds belong
# to that group, or when all those that feed it do.
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# One mask bit a group, the last for everything else
set groups {hub concentrator0 concentrator1 concentrator2 concentrator3}
set group_units(hub) $hub_units
set group_ports(hub) [concat \
  [ports_like noc0_*] [ports_like cwr_*] [ports_like {clk rst_n}] [ports_like noc1_*]]
for {set port 0} {$port < 4} {incr port} {
  set group_units(concentrator$port) u_concentrator$port
  set group_ports(concentrator$port) [ports_like tile${port}_*]
}
set bit 1
foreach group $groups {
  set group_mask($group) $bit
  set bit [expr {$bit << 1}]
}
set free_mask $bit
set notch_ports $group_ports(hub)

proc unit_group {name} {
  global groups group_units
  foreach group $groups {
    foreach prefix $group_units($group) {
      if {[string match $prefix.* $name]} {
        return $group
      }
    }
  }
  return ""
}

proc endpoint_mask {iterm} {
  global group_mask free_mask
  set group [unit_group [[$iterm getInst] getName]]
  if {$group eq ""} {
    return $free_mask
  }
  return $group_mask($group)
}

proc port_mask {bterm} {
  global groups group_ports group_mask free_mask
  foreach group $groups {
    if {[lsearch -exact $group_ports($group) [$bterm getName]] >= 0} {
      return $group_mask($group)
    }
  }
  return $free_mask
}

proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match TAP* [$master getName]] &&
                ![string match {*[.]*} [$inst getName]]}]
}

# Fixed masks of each gate's neighbours, and the gates among them
set gates {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set id [$inst getId]
  lappend gates $id
  set fixed_in($id) 0
  set fixed_out($id) 0
  set gate_in($id) {}
  set gate_out($id) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [llength [$net getITerms]] > $region_fanout_limit} {
      continue
    }
    set input [$iterm isInputSignal]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other isInputSignal] == $input} {
        continue
      }
      if {[is_gate $other_inst]} {
        lappend [expr {$input ? "gate_in($id)" : "gate_out($id)"}] [$other_inst getId]
      } elseif {$input} {
        set fixed_in($id) [expr {$fixed_in($id) | [endpoint_mask $other]}]
      } else {
        set fixed_out($id) [expr {$fixed_out($id) | [endpoint_mask $other]}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {$input} {
        set fixed_in($id) [expr {$fixed_in($id) | [port_mask $bterm]}]
      } else {
        set fixed_out($id) [expr {$fixed_out($id) | [port_mask $bterm]}]
      }
    }
  }
  set start($id) $fixed_in($id)
  set end($id) $fixed_out($id)
}

# Masks spread through the gates until they settle
for {set pass 0} {$pass < $region_passes} {incr pass} {
  set changed 0
  foreach id $gates {
    set mask $fixed_in($id)
    foreach other $gate_in($id) {
      set mask [expr {$mask | $start($other)}]
    }
    if {$mask != $start($id)} {
      set start($id) $mask
      incr changed
    }
    set mask $fixed_out($id)
    foreach other $gate_out($id) {
      set mask [expr {$mask | $end($other)}]
    }
    if {$mask != $end($id)} {
      set end($id) $mask
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}

# Region boxes. Each concentrator stands along the top edge, under its
# tile port, concentrator 3 over both columns of slices 6 and 7. The
# placer keeps every other cell out of a region, so the band between
# the link boxes and the concentrators is left to the buffers of the
# wires that cross the upper slices.
set row_height 0.270
set box(hub) [list $hub_x [expr {$notch_y + $notch_row_margin}] \
  [expr {$hub_x + $slice_width}] [expr {$die_height - $top_channel}]]
set concentrator_y2 [expr {$die_height - $corner_keepout}]
set concentrator_y1 [expr {$concentrator_y2 - $concentrator_box_rows * $row_height}]
for {set port 0} {$port < 3} {incr port} {
  set x1 [expr {$port * $column_pitch}]
  set box(concentrator$port) [list $x1 $concentrator_y1 [expr {$x1 + $slice_width}] $concentrator_y2]
}
# Concentrator 3 is centred over the channel between slices 6 and 7,
# one slice wide, because spread over both columns its row counters
# missed by 110 ps.
set pair_middle [expr {(9 * $column_pitch + $slice_width) / 2}]
set box(concentrator3) [list [expr {$pair_middle - $slice_width / 2}] $concentrator_y1 \
  [expr {$pair_middle + $slice_width / 2}] $concentrator_y2]

foreach group $groups {
  set group_region($group) [odb::dbRegion_create $block $group]
  $group_region($group) setRegionType INCLUSIVE
  lassign $box($group) x1 y1 x2 y2
  odb::dbBox_create $group_region($group) [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set members($group) 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set joined ""
  if {[is_gate $inst]} {
    set id [$inst getId]
    foreach group $groups {
      if {$end($id) == $group_mask($group) || $start($id) == $group_mask($group)} {
        set joined $group
        break
      }
    }
  } else {
    set joined [unit_group [$inst getName]]
  }
  if {$joined ne ""} {
    $group_region($joined) addInst $inst
    incr members($joined)
  }
}
foreach group $groups {
  puts "$group region: $members($group) cells"
}
puts "regions settled after $pass passes"

# ------------------------------------------------------------------
# Slice link regions
# ------------------------------------------------------------------

# Each slice link is held to a box at the foot of the top channel, over
# its slice's fill and command pins, so that the hub-to-link hop takes a
# whole cycle and the link-to-pin hop stays short. A lower slice's link
# stands above its upper neighbour's.
foreach name $slices {
  regexp {(\d+)$} $name -> index
  set column [lindex $site_columns $index]
  set x1 [expr {$column * $column_pitch + $link_box_left}]
  set x2 [expr {$column * $column_pitch + $link_box_right}]
  set y1 [expr {$upper_y + $slice_height + $slice_keepout}]
  if {[lindex $site_bands $index] eq "lower"} {
    set y1 [expr {$y1 + $link_box_rows * $row_height}]
    # The crossings' top buffers stand in this box over their tracks
    lassign $corridor_span($index) span_x1 span_x2
    set x1 [expr {min($x1, $span_x1)}]
    set x2 [expr {max($x2, $span_x2)}]
  }
  set y2 [expr {$y1 + $link_box_rows * $row_height}]
  set region [odb::dbRegion_create $block link$index]
  set link_region($index) $region
  set link_y($index) [expr {($y1 + $y2) / 2}]
  set link_y1($index) $y1
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_link$index.* [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  puts "link region $index: $count cells"
}

# ------------------------------------------------------------------
# Crossing buffers of the lower slices
# ------------------------------------------------------------------

# Every signal of a lower slice crosses its upper neighbour, where no
# cell can stand. Left to the placer, the buffers of these wires were
# drawn to either end or into the channels between the columns, so that
# a slice's weak pin drivers met up to 60 fF and missed by up to 260 ps.
# Each such pin gets a buffer of its own in the band channel, held to a
# box over the slice's pins, so that the pin sees a short stub and the
# buffer drives the crossing. A wire into the slice gets a second
# buffer in the link box, because a link flop is too weak to drive the
# crossing. A wire out of the slice gets its second buffer there too, at
# the top end of the crossing, because the band buffer alone drove the
# crossing and the concentrators' entry registers behind it with edges
# of up to 0.67 ns at SS (run T13). The buffers are marked dont_touch, and so are the crossing
# wires once the scan flops are in (global placement), because
# timing-driven placement otherwise removed them and put weak buffers
# of its own at either end. The crossing wires are given the layers that
# reach over a slice, so that they are priced as they will be routed.
#
# Over the upper slice a crossing wire has only M7, which runs one way,
# so it can only be one straight wire, and its far end's slew is set by
# that wire's resistance and the coupling to its neighbours. Each
# crossing takes an M7 track of its own with two free tracks to the next
# (crossing_tracks), which halves the coupling of neighbours on adjacent
# tracks, and the free tracks are fenced (3_pdn) so that the router
# keeps every crossing on its track. Both buffers stand on the track,
# staggered over a few rows because a buffer is wider than the track
# step: the band buffer in the band channel, and the buffer at the top
# end in the link box. The jog from a slice pin to its track is left to
# the stub between the pin and the band buffer. A non-default rule of
# double spacing was tried instead: global routing charged each wire
# more than two tracks and sent most of them round the corridor (median
# 1.34 times their straight length, against 1.01 without the rule).
set band_y [expr {($band_y1 + $band_y2) / 2}]
set first_row [lindex [$block getRows] 0]
set site_width [expr {[[$first_row getSite] getWidth] / double($dbu)}]
set row_origin [expr {[lindex [$first_row getOrigin] 1] / double($dbu)}]
set buffer_width [expr {[[[ord::get_db] findMaster $crossing_buffer] getWidth] / double($dbu)}]
set input_box [[[[ord::get_db] findMaster $crossing_buffer] findMTerm A] getBBox]
set input_offset [expr {([$input_box xMin] + [$input_box xMax]) / 2.0 / $dbu}]
set first_buffer_row [expr {$row_origin + $row_height * \
  round(($band_y - $crossing_buffer_rows * $row_height / 2 - $row_origin) / $row_height)}]
proc row_orient {y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    if {abs([lindex [$row getOrigin] 1] - round($y * $dbu)) < 2} {
      return [$row getOrient]
    }
  }
  error "no row at y = $y"
}
layout_tool_settings
foreach name $band_slices {
  regexp {(\d+)$} $name -> index
  set inst [$block findInst $name]
  set tracks [crossing_tracks $inst $crossing_track_layer $crossing_tracks_per_wire]
  set order 0
  set buffered {}
  foreach entry [crossing_pins $inst] {
    lassign $entry pin pin_x
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set x [dict get $tracks $pin]
    set buffer_x [expr {$site_width * round(($x - $buffer_width / 2) / $site_width)}]
    set input_x [expr {$site_width * round(($x - $input_offset) / $site_width)}]
    set buffer_y [expr {$first_buffer_row + ($order % $crossing_buffer_rows) * $row_height}]
    set link_buffer_y [expr {$row_origin + $row_height * \
      (ceil(($link_y1($index) - $row_origin) / $row_height - 1e-6) + $order % $crossing_buffer_rows)}]
    incr order
    set crossing [$net getName]
    if {[$iterm isInputSignal]} {
      set driver [[$net getFirstOutput] getInst]
      set buffer [insert_buffer -buffer_cell $crossing_buffer -load_pins [list $name/$pin] \
        -location [list $input_x $buffer_y] -buffer_name band${index}_buf -net_name band${index}_net]
      set source [insert_buffer -buffer_cell $crossing_buffer -net $crossing \
        -location [list $buffer_x $link_buffer_y] -buffer_name link${index}_buf -net_name link${index}_net]
      set_dont_touch [$source getName]
      set far [$block findInst [$source getName]]
      set band_x $input_x
      set far_x $buffer_x
    } else {
      set buffer [insert_buffer -buffer_cell $crossing_buffer -net $crossing \
        -location [list $buffer_x $buffer_y] -buffer_name band${index}_buf -net_name band${index}_net]
      set band_out [[[[$block findInst [$buffer getName]] findITerm Y] getNet] getName]
      set far [insert_buffer -buffer_cell $crossing_buffer -net $band_out \
        -location [list $buffer_x $link_buffer_y] -buffer_name cross${index}_buf -net_name cross${index}_net]
      set_dont_touch [$far getName]
      set far [$block findInst [$far getName]]
      set crossing [[[[$block findInst [$buffer getName]] findITerm Y] getNet] getName]
      set band_x $buffer_x
      set far_x $input_x
    }

    # The buffer at the crossing's top end stands in the link box over
    # the same track, so the crossing itself is one straight M7 wire
    # and the jog to the link flops is left to the top channel. The
    # buffer that the crossing drives has its narrow input pin under the
    # track, and the driving one its wide output pin, so that the router
    # finds the crossing's own track the nearest at both ends.
    $link_region($index) addInst $far
    $far setOrient [row_orient $link_buffer_y]
    $far setLocation [expr {round($far_x * $dbu)}] [expr {round($link_buffer_y * $dbu)}]
    $far setPlacementStatus FIRM
    set_dont_touch [$buffer getName]
    [$block findInst [$buffer getName]] setOrient [row_orient $buffer_y]
    [$block findInst [$buffer getName]] setLocation [expr {round($band_x * $dbu)}] [expr {round($buffer_y * $dbu)}]
    [$block findInst [$buffer getName]] setPlacementStatus FIRM
    keep_net_layers [list $crossing] $crossing_layers
    lappend buffered $buffer
  }
  set region [odb::dbRegion_create $block band$index]
  $region setRegionType INCLUSIVE
  lassign $band_box($index) x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  foreach buffer $buffered {
    $region addInst [$block findInst [$buffer getName]]
  }
  puts "band region $index: [llength $buffered] buffers"
}

# ------------------------------------------------------------------
# Notch pins
# ------------------------------------------------------------------

# The NoC reads, the compressed write, clk and rst_n face the router
# on the notch's upper edge below the hub. place_pins keeps to the die
# edge, so these are put on alternate tracks of M5 and M7 by hand,
# just clear of the notch's routing blockage.

set edge_begin [expr {$notch_x + $corner_keepout}]
set edge_end   [expr {4 * $column_pitch - $corner_keepout}]
set tech [[ord::get_db] getTech]
set slots {}
foreach layer_name $notch_pin_layers {
  set layer [$tech findLayer $layer_name]
  set pitch [expr {[$layer getPitchX] / double($dbu)}]
  set offset [expr {[$layer getOffsetX] / double($dbu)}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set track [expr {int(ceil(($edge_begin - $offset) / $pitch))}]
  for {set x [expr {$offset + $track * $pitch}]} {$x <= $edge_end} {set x [expr {$x + 2 * $pitch}]} {
    lappend slots [list $x $layer_name $width]
  }
}
set slots [lsort -real -index 0 $slots]
if {[llength $slots] < [llength $notch_ports]} {
  error "[llength $notch_ports] notch pins for [llength $slots] tracks"
}

# Spread the pins evenly over the slots
set step [expr {double([llength $slots]) / [llength $notch_ports]}]
set index 0
foreach port $notch_ports {
  lassign [lindex $slots [expr {int($index * $step)}]] x layer_name width
  place_pin -pin_name $port -layer $layer_name \
    -location [list [format %.3f $x] [expr {$notch_y + $notch_pin_gap + $notch_pin_depth / 2}]] \
    -pin_size [list $width $notch_pin_depth]
  incr index
}

# ------------------------------------------------------------------
# Edge pins
# ------------------------------------------------------------------

# Tile port k leaves above slices k and k + 3, port 3 above its
# concentrator between slices 6 and 7. AHB-Lite takes the left edge
# beside the top channel.
proc top_edge_region {x1 x2} {
  global corner_keepout
  return top:[expr {$x1 + $corner_keepout}]-[expr {$x2 - $corner_keepout}]
}
for {set port 0} {$port < 3} {incr port} {
  set x1 [expr {$port * $column_pitch}]
  set_io_pin_constraint -pin_names [ports_like tile${port}_*] \
    -region [top_edge_region $x1 [expr {$x1 + $slice_width}]]
}
set_io_pin_constraint -pin_names [ports_like tile3_*] \
  -region [top_edge_region [lindex $box(concentrator3) 0] [lindex $box(concentrator3) 2]]

set ahb_ports [ports_like {h* irq}]
set_io_pin_constraint -pin_names $ahb_ports \
  -region left:[expr {$die_height - $top_channel}]-[expr {$die_height - $corner_keepout}]

# The chains through a slice leave and enter above its link box, next
# to their link stages. The top's own chains start above the hub, and
# the scan stitch moves their ports to the chains' ends.
set slice_scan_ports {}
foreach name $slices {
  regexp {(\d+)$} $name -> index
  set chain_ports {}
  for {set local 0} {$local < $scan_chains_per_slice} {incr local} {
    set chain [expr {$scan_chains_per_slice * $index + $local}]
    lappend chain_ports scan_in\[$chain\] scan_out\[$chain\]
  }
  set x1 [expr {[lindex $site_columns $index] * $column_pitch}]
  set_io_pin_constraint -pin_names $chain_ports \
    -region top:[expr {$x1 + $link_box_left}]-[expr {$x1 + $link_box_right}]
  set slice_scan_ports [concat $slice_scan_ports $chain_ports]
}

set test_ports {}
foreach port [ports_like {scan_* test_mode}] {
  if {[lsearch -exact $slice_scan_ports $port] < 0} {
    lappend test_ports $port
  }
}
set_io_pin_constraint -pin_names $test_ports \
  -region [top_edge_region $hub_x [expr {$hub_x + $slice_width}]]

set placed [llength [concat $notch_ports $ahb_ports $slice_scan_ports $test_ports \
  [ports_like tile*]]]
if {$placed != [llength [ports_like *]]} {
  error "[expr {[llength [ports_like *]] - $placed}] ports have no side"
}

place_pins -hor_layers $edge_pin_layer_h -ver_layers $edge_pin_layer_v \
  -corner_avoidance $corner_keepout -min_distance 2 -min_distance_in_tracks \
  -exclude bottom:$notch_x-$die_width -exclude right:0-$notch_y

stage_done build/lovcen_sfc/2_pins_macros.odb
