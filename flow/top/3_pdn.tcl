# ------------------------------------------------------------------
# 3_pdn.tcl  Top power grid, rails to the M8 and M9 mesh
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/top.tcl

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

# The M8 and M9 straps pass under the bumps, one VDD and one VSS strap
# each half bump pitch, so that every bump sits on a crossing of its
# own net.
set mesh_spacing [expr {$bump_pitch / 2 - $mesh_strap_width}]
set mesh_offset  [expr {$bump_offset - $mesh_strap_width / 2}]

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
  -spacing $mesh_spacing -pitch $bump_pitch -offset $mesh_offset
add_pdn_stripe -grid top_grid -layer M9 -width $mesh_strap_width \
  -spacing $mesh_spacing -pitch $bump_pitch -offset $mesh_offset
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
# Default V6 arrays break the cut spacing rule; V8 ones the wire rules.
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------
# Slice grid
# ------------------------------------------------------------------

# The M7 straps cross each slice and drop onto its M6 supply pins.
define_pdn_grid -name slice_grid -voltage_domains CORE -macro -cells sfc_slice \
  -halo [list $slice_keepout $slice_keepout $slice_keepout $slice_keepout]
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# ------------------------------------------------------------------
# Bump pins
# ------------------------------------------------------------------

# The package feeds each net at its bumps, which sit on the crossings of
# the net's own M8 and M9 straps. Every crossing gets an M9 pin as long
# as the bump pad along the strap, and the pins that pdngen left at the
# die's edge go, so that the drop is judged from the bumps alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m9_layer [$tech findLayer M9]
set m8_layer [$tech findLayer M8]
set pad_half [expr {round($bump_pad_length * $dbu / 2)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rows {}
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m8_layer} {
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m9_layer} {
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
  foreach column $columns {
    lassign $column cx1 cy1 cx2 cy2
    foreach row $rows {
      lassign $row rx1 ry1 rx2 ry2
      if {$rx1 > $cx1 || $rx2 < $cx2 || $cy1 > $ry1 || $cy2 < $ry2} {
        continue
      }
      set centre [expr {($ry1 + $ry2) / 2}]
      set y1 [expr {max($cy1, $centre - $pad_half)}]
      set y2 [expr {min($cy2, $centre + $pad_half)}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9_layer $cx1 $y1 $cx2 $y2
      $bpin setPlacementStatus FIRM
      incr bumps
    }
  }
  puts "$net_name bumps: $bumps"
  if {$bumps == 0} {
    error "$net_name has no bump on its M8 and M9 straps"
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

stage_done build/lovcen_sfc/3_pdn.odb
