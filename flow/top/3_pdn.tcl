# ------------------------------------------------------------------
# 3_pdn.tcl  Top power grid, rails to the M8 and M9 mesh
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/top.tcl
source flow/top/procs.tcl

read_db build/lovcen_sfc/2_pins_macros.odb
set_kit_rc

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard cell grid and mesh
# ------------------------------------------------------------------

# The M8 and M9 straps form a dense mesh, VDD and VSS alternating,
# since at 4.4 W/mm2 over the slices one strap of each net under every
# bump row and column dropped 7.2% (run T13). The first VDD strap lies
# a quarter of the mesh pitch below the first bump, so that every bump
# pad, VDD or VSS, covers two whole straps of its own net.
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_strap_width}]
set mesh_offset  [expr {$bump_offset - $mesh_pitch / 4}]   ;# to the strap's centre

define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $m5_strap_width \
  -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top_grid -layer M6 -width $m6_strap_width \
  -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top_grid -layer M7 -width $m7_strap_width \
  -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top_grid -layer M8 -width $mesh_strap_width \
  -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid top_grid -layer M9 -width $mesh_strap_width \
  -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
# Default V6 arrays break the cut spacing rule; V8 ones the wire rules.
# Under the dense mesh, full V7 and V8 arrays would put millions of
# cuts into the drop analysis, so these are sparse.
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top_grid -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------
# Slice grid
# ------------------------------------------------------------------

# The M7 straps cross each slice and drop onto its M6 supply pins.
define_pdn_grid -name slice_grid -voltage_domains CORE -macro -cells sfc_slice \
  -halo [list $slice_keepout $slice_keepout $slice_keepout $slice_keepout]
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ------------------------------------------------------------------
# Crossing corridors
# ------------------------------------------------------------------

# Over slices 3 to 5, M7 carries the straight crossing wires of the
# slices below, from the band channel to the link boxes at the foot of
# the top channel. M7 straps stay out of each column's corridor there:
# obstructions keep the grid out while it is drawn and go afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer $crossing_track_layer]
set row_height 0.270
set corridor_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sfc_slice" ||
      ![regexp {^u_slice[0-2]$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set upper_top [expr {[$box yMax] / double($dbu) + $channel_y + [$box dy] / double($dbu)}]
  set y2 [expr {$upper_top + $slice_keepout + 2 * $link_box_rows * $row_height}]
  foreach corridor [crossing_corridors $inst $crossing_track_layer $crossing_tracks_per_wire $corridor_gap] {
    lassign $corridor x1 x2
    lappend corridor_blocks [odb::dbObstruction_create $block $m7 \
      [expr {round(($x1 - $corridor_margin) * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round(($x2 + $corridor_margin) * $dbu)}] [expr {round($y2 * $dbu)}]]
    puts [format "corridor of %s: x %.3f to %.3f, y %.3f to %.3f" [$inst getName] $x1 $x2 $y1 $y2]
  }
}

pdngen

foreach obstruction $corridor_blocks {
  odb::dbObstruction_destroy $obstruction
}

# Fences over each upper slice stay until the detailed router is done
set fence_count 0
foreach {lower upper} {u_slice0 u_slice3 u_slice1 u_slice4 u_slice2 u_slice5} {
  set fences [crossing_fences [$block findInst $lower] [$block findInst $upper] \
    $crossing_track_layer $crossing_tracks_per_wire]
  incr fence_count [llength $fences]
}
puts "crossing fences: $fence_count"

# ------------------------------------------------------------------
# Signal pins onto tracks
# ------------------------------------------------------------------

# The pin placer puts pins on the layers' LEF offsets, a quarter pitch
# off the floorplan's tracks, where the router could only reach them by
# a bend (run T17: 1,709 off-grid markers, 88 M5.AUX.3). Every signal
# pin now moves to a free track of its layer, clear of the supply shapes
# that the grid has just drawn along its edge, and at least two tracks
# from the next pin of its layer. Pins keep their order.
set pin_clearance 0.100   ;# um from a supply shape to a pin's centre

proc settle_pins {layer_name clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  lassign [track_grid $layer_name] origin pitch

  # Pins by edge: the line across which they stand, then along it
  set edges [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set x1 [expr {[$box xMin] / double($dbu)}]
        set y1 [expr {[$box yMin] / double($dbu)}]
        set x2 [expr {[$box xMax] / double($dbu)}]
        set y2 [expr {[$box yMax] / double($dbu)}]
        if {$vertical} {
          set key [format %.3f_%.3f $y1 $y2]
          dict lappend edges $key [list [$bterm getName] [expr {($x1 + $x2) / 2}] $x1 $y1 $x2 $y2]
        } else {
          set key [format %.3f_%.3f $x1 $x2]
          dict lappend edges $key [list [$bterm getName] [expr {($y1 + $y2) / 2}] $x1 $y1 $x2 $y2]
        }
      }
    }
  }

  set moved 0
  dict for {key pins} $edges {
    lassign [split $key _] across_low across_high
    set pins [lsort -real -index 1 $pins]
    set low [expr {[lindex $pins 0 1] - 20.0}]
    set high [expr {[lindex $pins end 1] + 20.0}]
    set slots [free_slots $layer_name $low $high 1 \
      [supply_spans $layer_name $across_low $across_high $clearance]]
    set slot 0
    set last -1e9
    foreach pin $pins {
      lassign $pin name centre x1 y1 x2 y2
      # The first free slot at or after the pin, two tracks past the last
      while {$slot < [llength $slots] - 1 &&
             ([lindex $slots $slot] < $centre - $pitch / 2 || [lindex $slots $slot] < $last + 2 * $pitch - 1e-6)} {
        incr slot
      }
      set target [lindex $slots $slot]
      if {$target < $last + 2 * $pitch - 1e-6} {
        error "no free $layer_name track for pin $name"
      }
      set last $target
      if {abs($target - $centre) > 1e-4} {
        incr moved
      }
      if {$vertical} {
        place_pin -pin_name $name -layer $layer_name -location [list $target [expr {($y1 + $y2) / 2}]] \
          -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      } else {
        place_pin -pin_name $name -layer $layer_name -location [list [expr {($x1 + $x2) / 2}] $target] \
          -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      }
    }
  }
  puts "$layer_name pins moved onto free tracks: $moved"
}

foreach layer_name [lsort -unique [concat $notch_pin_layers $edge_pin_layer_v $edge_pin_layer_h]] {
  settle_pins $layer_name $pin_clearance
}

# ------------------------------------------------------------------
# Bump pins
# ------------------------------------------------------------------

# The package feeds each net at its bumps, VDD bumps at the bump pitch
# from the bump offset and VSS bumps half a pitch up and right. A bump
# whose square pad lies wholly on the die gets an M9 pin on each strap
# of its own net that lies across the pad, as long as the strap's part
# under the pad (at least half the pad, at the die's edge),
# and the pins that pdngen left at the die's edge go, so that the drop
# is judged from the bumps alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m9_layer [$tech findLayer M9]
set die [$block getDieArea]
set pad_half [expr {round($bump_pad_length * $dbu / 2)}]
set pitch [expr {round($bump_pitch * $dbu)}]
foreach net_name {VDD VSS} first [list $bump_offset [expr {$bump_offset + $bump_pitch / 2}]] {
  set net [$block findNet $net_name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9_layer} {
        lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]

  set bumps 0
  set pins 0
  set start [expr {round($first * $dbu)}]
  for {set x $start} {$x + $pad_half <= [$die xMax]} {incr x $pitch} {
    for {set y $start} {$y + $pad_half <= [$die yMax]} {incr y $pitch} {
      set px1 [expr {$x - $pad_half}]
      set px2 [expr {$x + $pad_half}]
      set py1 [expr {$y - $pad_half}]
      set py2 [expr {$y + $pad_half}]
      set under {}
      foreach column $columns {
        lassign $column cx1 cy1 cx2 cy2
        if {$cx1 >= $px1 && $cx2 <= $px2 &&
            min($cy2, $py2) - max($cy1, $py1) >= $pad_half} {
          lappend under $column
        }
      }
      if {$under eq ""} {
        continue
      }
      foreach column $under {
        lassign $column cx1 cy1 cx2 cy2
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9_layer $cx1 [expr {max($cy1, $py1)}] $cx2 [expr {min($cy2, $py2)}]
        $bpin setPlacementStatus FIRM
        incr pins
      }
      incr bumps
    }
  }
  puts "$net_name bumps: $bumps with $pins pins"
  if {$bumps == 0} {
    error "$net_name has no bump over its M9 straps"
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

stage_done build/lovcen_sfc/3_pdn.odb
