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

pdngen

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
