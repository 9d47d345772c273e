# ------------------------------------------------------------------
# procs.tcl  Top layout procedures shared by its stages
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Tool settings
# ------------------------------------------------------------------

# Routing layers of single nets, which OpenROAD sets only for all nets
# at once. The tool layer may give a command for it; without one the
# nets are routed on the design's layers and a note says so.
proc keep_net_layers {nets layers} {
  if {[info procs tool_keep_net_layers] eq ""} {
    puts "note: no layer setting for single nets, [llength $nets] nets keep the design's layers"
    return
  }
  tool_keep_net_layers $nets $layers
}

# A detailed route that takes the given nets first and ends after the
# given seconds, where the tool layer gives one; otherwise a plain
# detailed route with a note
proc detailed_route_first {nets seconds args} {
  if {[info procs tool_detailed_route_first] eq ""} {
    puts "note: no route with nets first, [llength $nets] nets go with the rest"
    detailed_route {*}$args
    return
  }
  tool_detailed_route_first $nets $seconds {*}$args
}

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

# The placer keeps every cell that no region holds out of all regions,
# so a buffer that the tree builder or a repair puts among a region's
# cells is legalized outside it, up to the region's far edge. Before
# each legalization every new cell joins the region in which it was
# put, or one that lies within the reach given in um: the buffers of
# the notch ports stand between their pins and the hub's first row.
proc join_regions {{reach 2.0}} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [$bbox xCenter]
    set y [$bbox yCenter]
    foreach entry $boxes {
      lassign $entry region x1 y1 x2 y2
      if {$x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin} {
        $region addInst $inst
        incr joined
        break
      }
    }
  }
  puts "cells joined to their regions: $joined"
}

# ------------------------------------------------------------------
# Tracks and pin slots
# ------------------------------------------------------------------

# Origin and pitch in um of a layer's routing tracks in the block. The
# tracks of the floorplan, not the LEF's offsets, are the grid that the
# router and the deck's on-grid rules hold wires to.
proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "$layer_name has no tracks"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

# Spans along an edge, as {low high} in um, that the supply shapes of a
# layer cover within the given band across the edge, widened by the
# clearance
proc supply_spans {layer_name band_low band_high clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high across_low across_high
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high across_low across_high
        }
        if {$across_high / double($dbu) > $band_low && $across_low / double($dbu) < $band_high} {
          lappend spans [list [expr {$low / double($dbu) - $clearance}] [expr {$high / double($dbu) + $clearance}]]
        }
      }
    }
  }
  return $spans
}

# Track positions in um between low and high, every step tracks,
# outside the given spans
proc free_slots {layer_name low high step spans} {
  lassign [track_grid $layer_name] origin pitch
  set slots {}
  set track [expr {int(ceil(($low - $origin) / $pitch - 1e-6))}]
  for {set x [expr {$origin + $track * $pitch}]} {$x <= $high + 1e-6} {set x [expr {$x + $step * $pitch}]} {
    set clear 1
    foreach span $spans {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend slots $x
    }
  }
  return $slots
}

# ------------------------------------------------------------------
# Crossing tracks
# ------------------------------------------------------------------

# The signal pins of a lower slice that cross its upper neighbour,
# every signal pin but the clock and the scan enable, as a list of
# {pin x} in um, in the order of x
proc crossing_pins {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin in {clk scan_en}} {
      continue
    }
    lappend pins [list $pin [expr {[[$iterm getBBox] xCenter] / double($dbu)}]]
  }
  return [lsort -real -index 1 $pins]
}

# Each crossing pin of a lower slice gets an M7 track of its own, the
# given number of tracks from its neighbours. The tracks keep the pins'
# order and lie as near the pins as that spacing allows (least squares,
# by pooling adjacent violators), inside the slice's own width, and
# leave slots for M7 strap pairs inside the corridor. Returns a dict
# from pin to track x in um.
proc crossing_tracks {inst layer_name tracks_per_wire} {
  global crossing_strap_slots
  set pins [crossing_pins $inst]
  set positions [spread_tracks $inst $layer_name $tracks_per_wire $pins {}]
  set windows [strap_windows $positions $crossing_strap_slots]
  set positions [spread_tracks $inst $layer_name $tracks_per_wire $pins $windows]
  lassign [track_grid $layer_name] origin pitch
  set tracks [dict create]
  foreach pin $pins x $positions {
    dict set tracks [lindex $pin 0] [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
  }
  return $tracks
}

# Slots of the given count inside the widest run of crossings, each
# round the M7 strap pair nearest a equal share of the run, as a list
# of {low high} in um
proc strap_windows {positions count} {
  global m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset corridor_gap
  if {$count == 0} {
    return {}
  }
  set xs [lsort -real $positions]
  set run_low [lindex $xs 0]
  set best {0 0}
  set low $run_low
  foreach x [lrange $xs 0 end-1] next [lrange $xs 1 end] {
    if {$next - $x > $corridor_gap} {
      if {$x - $low > [lindex $best 1] - [lindex $best 0]} {
        set best [list $low $x]
      }
      set low $next
    }
  }
  if {[lindex $xs end] - $low > [lindex $best 1] - [lindex $best 0]} {
    set best [list $low [lindex $xs end]]
  }
  lassign $best run_low run_high
  set pair_low  [expr {-$m7_strap_width / 2}]
  set pair_high [expr {$m7_strap_width * 1.5 + $m7_strap_spacing}]
  set margin 0.6
  set windows {}
  for {set slot 1} {$slot <= $count} {incr slot} {
    set aim [expr {$run_low + ($run_high - $run_low) * $slot / ($count + 1.0)}]
    set centre [expr {$m7_strap_offset + round(($aim - $m7_strap_offset) / $m7_strap_pitch) * $m7_strap_pitch}]
    lappend windows [list [expr {$centre + $pair_low - $margin}] [expr {$centre + $pair_high + $margin}]]
  }
  return $windows
}

# Track positions in um for the pins, least squares about their x at
# the given step, inside the slice and outside the windows
proc spread_tracks {inst layer_name tracks_per_wire pins windows} {
  lassign [track_grid $layer_name] origin pitch
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set step [expr {$tracks_per_wire * $pitch}]
  set count [llength $pins]
  set windows [lsort -real -index 0 $windows]

  # Windows are cut out of the axis, and put back at the end
  set low  [squeeze [expr {[$box xMin] / double($dbu) + $pitch}] $windows]
  set high [squeeze [expr {[$box xMax] / double($dbu) - $pitch}] $windows]

  # Pool adjacent violators on x - i * step
  set blocks {}
  set index 0
  foreach pin $pins {
    set value [expr {[squeeze [lindex $pin 1] $windows] - $index * $step}]
    lappend blocks [list $value 1]
    while {[llength $blocks] > 1} {
      lassign [lindex $blocks end] last_mean last_size
      lassign [lindex $blocks end-1] prev_mean prev_size
      if {$prev_mean <= $last_mean} {
        break
      }
      set size [expr {$prev_size + $last_size}]
      set mean [expr {($prev_mean * $prev_size + $last_mean * $last_size) / $size}]
      set blocks [lreplace $blocks end-1 end [list $mean $size]]
    }
    incr index
  }
  set positions {}
  set index 0
  foreach entry $blocks {
    lassign $entry mean size
    for {set i 0} {$i < $size} {incr i} {
      lappend positions [expr {$mean + $index * $step}]
      incr index
    }
  }

  # Inside the slice
  if {($count - 1) * $step > $high - $low} {
    error "[$inst getName]: $count crossings at $tracks_per_wire tracks each do not fit its width"
  }
  for {set i 0} {$i < $count} {incr i} {
    lset positions $i [expr {max([lindex $positions $i], $low + $i * $step)}]
  }
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    lset positions $i [expr {min([lindex $positions $i], $high - ($count - 1 - $i) * $step)}]
  }
  set placed {}
  foreach x $positions {
    foreach window $windows {
      lassign $window window_low window_high
      if {$x >= $window_low} {
        set x [expr {$x + $window_high - $window_low}]
      }
    }
    lappend placed $x
  }
  return $placed
}

# x in um on an axis with the windows cut out
proc squeeze {x windows} {
  set cut 0.0
  foreach window $windows {
    lassign $window window_low window_high
    if {$x >= $window_high} {
      set cut [expr {$cut + $window_high - $window_low}]
    } elseif {$x > $window_low} {
      set cut [expr {$cut + $x - $window_low}]
    }
  }
  return [expr {$x - $cut}]
}

# The corridors of a lower slice's crossing tracks, a list of
# {low high} in um. Tracks closer than the gap share a corridor, which
# keeps one wire's step of room on each side.
proc crossing_corridors {inst layer_name tracks_per_wire gap} {
  lassign [track_grid $layer_name] origin pitch
  set step [expr {$tracks_per_wire * $pitch}]
  set xs [lsort -real [dict values [crossing_tracks $inst $layer_name $tracks_per_wire]]]
  set corridors {}
  set low [lindex $xs 0]
  set high $low
  foreach x [lrange $xs 1 end] {
    if {$x - $high > $gap} {
      lappend corridors [list [expr {$low - $step}] [expr {$high + $step}]]
      set low $x
    }
    set high $x
  }
  lappend corridors [list [expr {$low - $step}] [expr {$high + $step}]]
  return $corridors
}

# Routing obstructions on the crossing layer over the upper slice, one
# of minimum width on every track of the slice's width that is clear of
# the supply straps and open to no crossing. Open are the crossings' own
# tracks and spares a crossing's step from every other open track, so
# that a crossing on any open track has its neighbours the spacing of
# the tracks away. In run T20a the unfenced tracks beside the strap
# slots and the corridors took 173 crossings next to each other, and
# with no spare tracks (runs T20c, T20e) the router could not settle.
# Wider fences would take the wide-metal spacing and shut the open
# tracks. Returns the obstructions.
proc crossing_fences {inst upper layer_name tracks_per_wire} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  lassign [track_grid $layer_name] origin pitch
  set half [expr {[$layer getWidth] / 2}]
  set box [$upper getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]

  # Supply shapes over the slice, widened by the wide-metal spacing
  set clearance [expr {[$layer getWidth] / 2.0 / $dbu + 0.080}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
          continue
        }
        if {[$shape yMax] > $y1 && [$shape yMin] < $y2} {
          lappend straps [list [expr {[$shape xMin] / double($dbu) - $clearance}] \
            [expr {[$shape xMax] / double($dbu) + $clearance}]]
        }
      }
    }
  }

  set taken [dict create]
  foreach x [dict values [crossing_tracks $inst $layer_name $tracks_per_wire]] {
    dict set taken [expr {round($x * $dbu)}] 1
  }
  # Open tracks: the crossings' own, and spares a crossing's step from
  # any other open track, which give the router room to settle
  set first [expr {int(ceil(([$box xMin] / double($dbu) - $origin) / $pitch))}]
  set last  [expr {int(floor(([$box xMax] / double($dbu) - $origin) / $pitch))}]
  set own {}
  for {set track $first} {$track <= $last} {incr track} {
    if {[dict exists $taken [expr {round(($origin + $track * $pitch) * $dbu)}]]} {
      lappend own $track
    }
  }
  set fences {}
  set last_open -1000000
  set next_index 0
  for {set track $first} {$track <= $last} {incr track} {
    set x [expr {$origin + $track * $pitch}]
    set centre [expr {round($x * $dbu)}]
    while {$next_index < [llength $own] && [lindex $own $next_index] < $track} {
      incr next_index
    }
    set next_own [expr {$next_index < [llength $own] ? [lindex $own $next_index] : 1000000}]
    if {$next_own == $track} {
      set last_open $track
      continue
    }
    set clear 1
    foreach strap $straps {
      if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    if {$track - $last_open >= $tracks_per_wire && $next_own - $track >= $tracks_per_wire} {
      set last_open $track
      continue
    }
    lappend fences [odb::dbObstruction_create $block $layer \
      [expr {$centre - $half}] $y1 [expr {$centre + $half}] $y2]
  }
  return $fences
}
